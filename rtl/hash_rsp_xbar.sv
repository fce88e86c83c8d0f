// Return crossbar: collects each stage's result from the tiles and registers it in the band.
module hash_rsp_xbar
  import hash_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [TILES-1:0]                  rsp_valid,
  input  logic [TILES-1:0][ROUTE_W-1:0]     rsp_route,
  input  logic [TILES-1:0]                  rsp_error,
  input  logic [TILES-1:0][32*(LANES-1)-1:0] rsp_data,
  input  logic [STAGES-1:0]                 arrival_due,
  output logic [STAGES-1:0]                 result_valid,
  output logic [STAGES-1:0]                 result_late,
  output logic [STAGES-1:0][CTX_W-1:0]      result_index,
  output logic [STAGES-1:0]                 result_error,
  output logic [STAGES-1:0][32*(LANES-1)-1:0] result_data
);

  localparam int RESULT_W = 32 * (LANES - 1);

  // COLLECT
  // The reservation lets at most one result a cycle reach a stage, so each stage's
  // return is a plain OR over the tiles.
  logic [STAGES-1:0][TILES-1:0]    hit;
  logic [STAGES-1:0]               valid_next;
  logic [STAGES-1:0][ROUTE_W-2:0]  route_next;
  logic [STAGES-1:0]               error_next;
  logic [STAGES-1:0][RESULT_W-1:0] data_next;

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      route_next[s] = '0;
      error_next[s] = 1'b0;
      data_next[s] = '0;
      for (int t = 0; t < TILES; t++) begin
        hit[s][t] = rsp_valid[t] & (rsp_route[t][ROUTE_W-1:ROUTE_W-2] == 2'(s));
        route_next[s] = route_next[s] | ({(ROUTE_W - 1){hit[s][t]}} & rsp_route[t][ROUTE_W-2:0]);
        error_next[s] = error_next[s] | (hit[s][t] & rsp_error[t]);
        data_next[s] = data_next[s] | ({RESULT_W{hit[s][t]}} & rsp_data[t]);
      end
      valid_next[s] = |hit[s];
    end
  end

  // BAND REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= valid_next;
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_band
    logic                band_clk;
    logic                late_q;
    logic [CTX_W-1:0]    index_q;
    logic                error_q;
    logic [RESULT_W-1:0] data_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (valid_next[s]),
      .test_enable(scan_en),
      .gated_clk  (band_clk)
    );

    always_ff @(posedge band_clk) begin
      late_q <= route_next[s][CTX_W];
      index_q <= route_next[s][CTX_W-1:0];
      error_q <= error_next[s];
      data_q <= data_next[s];
    end

    assign result_late[s] = late_q;
    assign result_index[s] = index_q;
    assign result_error[s] = error_q;
    assign result_data[s] = data_q;
  end

  // ARRIVAL CHECKS
  // Results are checked against the reservation's arrival masks from the second cycle
  // after a reset, when the tiles' own reset has cleared their result registers, until
  // the next scan shift, which leaves schedules and results unrelated.
  logic settled;
  logic checked;

  always_ff @(posedge clk) begin
    settled <= rst_n;
    checked <= (checked | !rst_n) & !scan_en;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      assert ((checked & rst_n & settled & ((hit[s] & (hit[s] - 8'd1)) != 8'd0)) !== 1'b1);
      assert ((checked & rst_n & settled & (valid_next[s] != arrival_due[s])) !== 1'b1);
    end
  end

endmodule
