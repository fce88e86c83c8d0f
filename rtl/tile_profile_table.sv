// Sixteen-entry profile table with seeds, group sizes and control bits.
module tile_profile_table #(
  parameter int LANES = hash_pkg::LANES
) (
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           reset,
  input  logic                           write_valid,
  input  logic [hash_pkg::PROFILE_W-1:0] write_profile,
  input  logic [3:0]                     write_field,
  input  logic [31:0]                    write_data,
  input  logic [hash_pkg::PROFILE_W-1:0] read_profile,
  output logic [LANES-1:0][31:0]         read_seeds,
  output logic [31:0]                    read_sizes,      // 31:16 LAG, 15:0 ECMP
  output logic [LANES-1:0]               read_enables,
  output logic                           read_two_beat
);

  localparam int PROFILES = 16;
  localparam logic [3:0] FIELD_SIZES = 4'd8;
  localparam logic [3:0] FIELD_CONTROL = 4'd9;
  localparam int TWO_BEAT_BIT = 8;

  logic [LANES-1:0][31:0] seeds [PROFILES];
  logic [31:0]            sizes [PROFILES];
  logic [LANES-1:0]       enables [PROFILES];
  logic                   two_beat [PROFILES];

  // ENTRIES
  for (genvar p = 0; p < PROFILES; p++) begin : profile
    logic hit;

    assign hit = write_valid && write_profile == hash_pkg::PROFILE_W'(p);

    // Seeds
    for (genvar i = 0; i < LANES; i++) begin : lane
      logic        seed_clk;
      logic [31:0] seed;

      clock_gate u_seed_gate (
        .clk        (clk),
        .enable     (hit && write_field == 4'(i)),
        .test_enable(scan_en),
        .gated_clk  (seed_clk)
      );

      always_ff @(posedge seed_clk) begin
        seed <= write_data;
      end

      assign seeds[p][i] = seed;
    end

    // Group sizes
    logic        sizes_clk;
    logic [31:0] group_sizes;

    clock_gate u_sizes_gate (
      .clk        (clk),
      .enable     (hit && write_field == FIELD_SIZES),
      .test_enable(scan_en),
      .gated_clk  (sizes_clk)
    );

    always_ff @(posedge sizes_clk) begin
      group_sizes <= write_data;
    end

    assign sizes[p] = group_sizes;

    // Control bits, cleared by the reset through their own gate
    logic             control_clk;
    logic [LANES-1:0] lane_enables;
    logic             key_two_beat;

    clock_gate u_control_gate (
      .clk        (clk),
      .enable     (reset || (hit && write_field == FIELD_CONTROL)),
      .test_enable(scan_en),
      .gated_clk  (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (reset) begin
        lane_enables <= '0;
        key_two_beat <= 1'b0;
      end else begin
        lane_enables <= write_data[LANES-1:0];
        key_two_beat <= write_data[TWO_BEAT_BIT];
      end
    end

    assign enables[p] = lane_enables;
    assign two_beat[p] = key_two_beat;
  end

  // READ
  assign read_seeds = seeds[read_profile];
  assign read_sizes = sizes[read_profile];
  assign read_enables = enables[read_profile];
  assign read_two_beat = two_beat[read_profile];

endmodule
