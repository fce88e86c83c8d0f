module hash_complex (clk, rst_n);
  input clk;
  input rst_n;
  wire clock_a;
  wire clock_b;
  BUFx12f_ASAP7_75t_L sram_clock_buffer_0 (.A(clk), .Y(clock_a));
  BUFx12f_ASAP7_75t_L sram_clock_buffer_1 (.A(clk), .Y(clock_b));
  fakeregfile_128x64 \u_calendar_1.u_recirc_0.u_macro  (.rclk(clock_a), .wclk(clock_a));
  BUFx2_ASAP7_75t_L dead_gate (.A(rst_n), .Y());
endmodule
