module hash_complex (clk, rst_n);
  input clk;
  input rst_n;
  wire clock_a;
  wire clock_b;
  wire wclk_delay_1_0;
  BUFx12f_ASAP7_75t_L sram_clock_buffer_0 (.A(clk), .Y(clock_a));
  BUFx12f_ASAP7_75t_L sram_clock_buffer_1 (.A(clk), .Y(clock_b));
  BUFx2_ASAP7_75t_L wclk_delay_1_0 (.A(clock_a), .Y(wclk_delay_1_0));
  fakeregfile_128x64 \u_calendar_1.u_recirc_0.u_macro  (.rclk(clock_b), .wclk(wclk_delay_1_0));
endmodule
