// Request crossbar: selects each tile's beat from the ports and registers it in the band.
module hash_req_xbar
  import hash_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [TILES-1:0][STAGES-1:0]      grant_port,
  input  logic [TILES-1:0][1:0]             grant_delay,
  input  logic [TILES-1:0]                  grant_late,
  input  logic [TILES-1:0]                  grant_two,
  input  logic [STAGES-1:0]                 request_two,
  input  logic [STAGES-1:0]                 continue_beat,
  input  logic [STAGES-1:0][CTX_W-1:0]      taken_context,
  input  logic [5:0]                        cycle_count,
  input  logic [STAGES-1:0][KEY_W-1:0]      beat_key,
  input  logic [STAGES-1:0][PROFILE_W-1:0]  beat_profile,
  output logic [TILES-1:0]                  req_valid,
  output logic [TILES-1:0]                  req_first,
  output logic [TILES-1:0]                  req_last,
  output logic [TILES-1:0][KEY_W-1:0]       req_key,
  output logic [TILES-1:0][PROFILE_W-1:0]   req_profile,
  output logic [TILES-1:0][1:0]             req_delay,
  output logic [TILES-1:0][ROUTE_W-1:0]     req_route
);

  // BROKEN KEYS
  // A two-beat key whose second beat did not come still gets a second beat, so the
  // engine runs as reserved. A late one is sent to the parked bank instead of its
  // context, which then waits until it ages out.
  logic [STAGES-1:0] broken;
  logic [5:0]        slot;

  assign broken = request_two & ~continue_beat;
  assign slot = cycle_count + 6'd15;

  // SECOND BEATS
  logic [TILES-1:0]             second_pending;
  logic [TILES-1:0][STAGES-1:0] second_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= '0;
    end else begin
      for (int e = 0; e < TILES; e++) begin
        second_pending[e] <= (|grant_port[e]) & grant_two[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    second_port <= grant_port;
  end

  // SELECT
  logic [TILES-1:0][STAGES-1:0]  select;
  logic [TILES-1:0]              valid_next;
  logic [TILES-1:0][KEY_W-1:0]   key_next;
  logic [TILES-1:0][PROFILE_W-1:0] profile_next;
  logic [TILES-1:0][1:0]         stage_next;
  logic [TILES-1:0]              late_next;
  logic [TILES-1:0][CTX_W-1:0]   context_next;

  always_comb begin
    for (int e = 0; e < TILES; e++) begin
      select[e] = grant_port[e] | ({STAGES{second_pending[e]}} & second_port[e]);
      valid_next[e] = |select[e];
      key_next[e] = '0;
      profile_next[e] = '0;
      context_next[e] = '0;
      late_next[e] = 1'b0;
      for (int p = 0; p < STAGES; p++) begin
        key_next[e] = key_next[e] | ({KEY_W{select[e][p]}} & beat_key[p]);
        profile_next[e] = profile_next[e] | ({PROFILE_W{select[e][p]}} & beat_profile[p]);
        context_next[e] = context_next[e] | ({CTX_W{grant_port[e][p]}} & taken_context[p]);
        late_next[e] = late_next[e] | (grant_port[e][p] & grant_late[e] & ~broken[p]);
      end
      stage_next[e] = {grant_port[e][3] | grant_port[e][2], grant_port[e][3] | grant_port[e][1]};
    end
  end

  // BAND REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= valid_next;
    end
  end

  for (genvar e = 0; e < TILES; e++) begin : g_band
    logic                 band_clk;
    logic                 first_q;
    logic                 last_q;
    logic [KEY_W-1:0]     key_q;
    logic [PROFILE_W-1:0] profile_q;
    logic [1:0]           delay_q;
    logic [ROUTE_W-1:0]   route_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (valid_next[e]),
      .test_enable(scan_en),
      .gated_clk  (band_clk)
    );

    always_ff @(posedge band_clk) begin
      first_q <= ~second_pending[e];
      last_q <= second_pending[e] | ~grant_two[e];
      key_q <= key_next[e];
      profile_q <= profile_next[e];
      delay_q <= grant_delay[e];
      route_q <= {stage_next[e], late_next[e], late_next[e] ? context_next[e] : {1'b0, slot}};
    end

    assign req_first[e] = first_q;
    assign req_last[e] = last_q;
    assign req_key[e] = key_q;
    assign req_profile[e] = profile_q;
    assign req_delay[e] = delay_q;
    assign req_route[e] = route_q;
  end

endmodule
