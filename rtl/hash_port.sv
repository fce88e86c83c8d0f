// Stage port registers for the key, profile and tag of each accepted beat.
module hash_port
  import hash_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 req_valid,
  input  logic [KEY_W-1:0]     req_key,
  input  logic [PROFILE_W-1:0] req_profile,
  input  logic [TAG_W-1:0]     req_tag,
  output logic                 req_ready,
  output logic [KEY_W-1:0]     beat_key,      // beat of two cycles ago
  output logic [PROFILE_W-1:0] beat_profile,
  output logic [TAG_W-1:0]     beat_tag
);

  logic                 accept;
  logic                 accepted;
  logic                 first_clk;
  logic                 second_clk;
  logic [KEY_W-1:0]     key_q;
  logic [PROFILE_W-1:0] profile_q;
  logic [TAG_W-1:0]     tag_q;

  // READY
  // Ready follows the top's reset register by one cycle, so it is low exactly while
  // the logic behind the port is in reset.
  always_ff @(posedge clk) begin
    req_ready <= rst_n;
  end

  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    accepted <= accept;
  end

  // ISSUE CYCLE
  clock_gate u_first_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  always_ff @(posedge first_clk) begin
    key_q <= req_key;
    profile_q <= req_profile;
    tag_q <= req_tag;
  end

  // RESERVATION CYCLE
  clock_gate u_second_gate (
    .clk        (clk),
    .enable     (accepted),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge second_clk) begin
    beat_key <= key_q;
    beat_profile <= profile_q;
    beat_tag <= tag_q;
  end

endmodule
