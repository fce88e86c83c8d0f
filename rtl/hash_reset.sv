// Reset register at the clock corner and the issue enable that follows it.
module hash_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_q_n,
  output logic issue_enable
);

  // The top's reset is this register alone. Its issue enable follows one cycle later,
  // like every port's ready.
  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
    issue_enable <= rst_q_n;
  end

endmodule
