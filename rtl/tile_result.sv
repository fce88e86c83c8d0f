// Modulo select, way pipeline and output register of one engine tile.
module tile_result #(
  parameter int LANES = hash_pkg::LANES
) (
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               reset,

  // FINISHED KEY
  input  logic                               hash_valid,
  input  logic [LANES-1:0][31:0]             hashes,   // 0 for a disabled lane
  input  logic [hash_pkg::ROUTE_W-1:0]       route,
  input  logic                               error,

  // GROUP SIZES OF A STARTING KEY
  input  logic                               key_start,
  input  logic [31:0]                        head_sizes,

  // OUTPUT REGISTER
  output logic                               rsp_valid,
  output logic [hash_pkg::ROUTE_W-1:0]       rsp_route,
  output logic                               rsp_error,
  output logic [32*(LANES-1)-1:0]            rsp_data
);

  localparam int WAYS = LANES - 2;
  localparam int ECMP = LANES - 2;
  localparam int LAG = LANES - 1;
  localparam int CARRIED = 32 * WAYS + hash_pkg::ROUTE_W + 1;   // ways, route and error

  logic [3:0]             stage_valid;   // stage k holds a key in bit k-1
  logic [3:0]             load;          // stage k loads in bit k-1
  logic [CARRIED-1:0]     carried [5];
  logic [15:0]            ecmp_index;
  logic [15:0]            lag_index;

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], hash_valid};
    end
  end

  assign load = {stage_valid[2:0], hash_valid};
  assign rsp_valid = stage_valid[3];

  // WAYS, ROUTE AND ERROR
  if (WAYS > 0) begin : ways
    assign carried[0] = {hashes[WAYS-1:0], route, error};
  end else begin : no_ways
    assign carried[0] = {route, error};
  end

  for (genvar k = 1; k <= 4; k++) begin : stage
    logic               gated_clk;
    logic [CARRIED-1:0] data;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load[k-1]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= carried[k-1];
    end

    assign carried[k] = data;
  end

  // MODULO SELECT
  tile_modulo u_ecmp (
    .clk         (clk),
    .scan_en     (scan_en),
    .divisor_load(key_start),
    .divisor     (head_sizes[15:0]),
    .load        (load),
    .dividend    (hashes[ECMP]),
    .index       (ecmp_index)
  );

  tile_modulo u_lag (
    .clk         (clk),
    .scan_en     (scan_en),
    .divisor_load(key_start),
    .divisor     (head_sizes[31:16]),
    .load        (load),
    .dividend    (hashes[LAG]),
    .index       (lag_index)
  );

  // OUTPUTS
  assign rsp_error = carried[4][0];
  assign rsp_route = carried[4][hash_pkg::ROUTE_W:1];

  if (WAYS > 0) begin : way_outputs
    assign rsp_data = {lag_index, ecmp_index, carried[4][CARRIED-1:hash_pkg::ROUTE_W+1]};
  end else begin : no_way_outputs
    assign rsp_data = {lag_index, ecmp_index};
  end

endmodule
