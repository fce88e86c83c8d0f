// Lane control, key register and the CRC lanes of one engine tile.
module tile_engine #(
  parameter int LANES = hash_pkg::LANES
) (
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            reset,

  // QUEUE HEAD
  input  logic                            head_valid,
  input  logic                            head_first,
  input  logic                            head_last,
  input  logic [1:0]                      head_delay,
  input  logic [hash_pkg::KEY_W-1:0]      head_key,
  input  logic [hash_pkg::ROUTE_W-1:0]    head_route,
  input  logic                            head_error,
  input  logic [LANES-1:0][31:0]          head_seeds,
  input  logic [31:0]                     head_sizes,
  input  logic [LANES-1:0]                head_enables,
  output logic                            pop,
  output logic                            key_start,    // first lane cycle of a key

  // FINISHED KEY
  output logic                            hash_valid,   // the hashes below are final
  output logic [LANES-1:0][31:0]          hashes,       // 0 for a disabled lane
  output logic [hash_pkg::ROUTE_W-1:0]    route,
  output logic                            error
);

  localparam int ECMP = LANES - 2;
  localparam int LAG = LANES - 1;

  logic             phase;        // 0 takes bits 383:192 of the head, 1 bits 191:0
  logic [1:0]       wait_count;   // cycles the head key has waited
  logic             go;
  logic             key_done;
  logic [LANES-1:0] lane_on;

  // LANE CONTROL
  assign go = head_valid && (phase || !head_first || wait_count == head_delay);
  assign pop = go && phase;
  assign key_start = go && head_first && !phase;
  assign key_done = pop && head_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      wait_count <= 2'd0;
      hash_valid <= 1'b0;
    end else begin
      phase <= phase ^ go;
      wait_count <= (head_valid && !go) ? wait_count + 2'd1 : 2'd0;
      hash_valid <= key_done;
    end
  end

  // KEY REGISTER
  logic [15:0]      head_ecmp_size;
  logic [15:0]      head_lag_size;
  logic [LANES-1:0] head_lane_on;
  logic             key_clk;

  assign head_ecmp_size = head_sizes[15:0];
  assign head_lag_size = head_sizes[31:16];

  // A group size of 0 switches its lane off, so the index is 0.
  always_comb begin
    head_lane_on = head_enables;
    head_lane_on[ECMP] = head_enables[ECMP] && head_ecmp_size != 16'd0;
    head_lane_on[LAG] = head_enables[LAG] && head_lag_size != 16'd0;
  end

  clock_gate u_key_gate (
    .clk        (clk),
    .enable     (key_start),
    .test_enable(scan_en),
    .gated_clk  (key_clk)
  );

  always_ff @(posedge key_clk) begin
    lane_on <= head_lane_on;
    route <= head_route;
    error <= head_error;
  end

  // LANES
  logic [hash_pkg::HALF_W-1:0] lane_data;

  assign lane_data = phase ? head_key[hash_pkg::HALF_W-1:0] : head_key[hash_pkg::KEY_W-1:hash_pkg::HALF_W];

  for (genvar i = 0; i < LANES; i++) begin : lane
    tile_crc_lane #(
      .POLY(hash_pkg::LANE_POLY[i])
    ) u_lane (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (go),
      .seed_select(key_start),
      .clear      (key_done && !lane_on[i]),
      .seed       (head_seeds[i]),
      .data       (lane_data),
      .crc        (hashes[i])
    );
  end

endmodule
