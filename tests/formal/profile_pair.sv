module profile_pair
  import hash_pkg::*;
#(
  parameter bit FIELD_RULE = 1'b1  // 0 lets a write carry any field
) (
  input logic                 clk,
  input logic                 scan_en,
  input logic                 reset,
  input logic                 write_valid,
  input logic [PROFILE_W-1:0] write_profile,
  input logic [3:0]           write_field,
  input logic [31:0]          write_data,
  input logic [PROFILE_W-1:0] read_profile
);
  localparam int PROFILES = 16;

  logic [LANES-1:0][31:0] seeds_real;
  logic [LANES-1:0][31:0] seeds_mutant;
  logic [31:0]            sizes_real;
  logic [31:0]            sizes_mutant;
  logic [LANES-1:0]       enables_real;
  logic [LANES-1:0]       enables_mutant;
  logic                   two_beat_real;
  logic                   two_beat_mutant;

  // REAL TABLE AND MUTANT ON THE SAME INPUTS
  tile_profile_table u_real (
    .clk(clk), .scan_en(scan_en), .reset(reset), .write_valid(write_valid), .write_profile(write_profile),
    .write_field(write_field), .write_data(write_data), .read_profile(read_profile), .read_seeds(seeds_real),
    .read_sizes(sizes_real), .read_enables(enables_real), .read_two_beat(two_beat_real)
  );

  tile_profile_table_mutant u_mutant (
    .clk(clk), .scan_en(scan_en), .reset(reset), .write_valid(write_valid), .write_profile(write_profile),
    .write_field(write_field), .write_data(write_data), .read_profile(read_profile), .read_seeds(seeds_mutant),
    .read_sizes(sizes_mutant), .read_enables(enables_mutant), .read_two_beat(two_beat_mutant)
  );

  // WRITES AS THE TOP'S DECODER PASSES THEM
  if (FIELD_RULE) begin : rule
    profile_rule #(.ASSUMED(1'b1)) u_rule (.checked(1'b1), .write_valid(write_valid), .write_field(write_field));
  end

  // SAME STATE IN BOTH TABLES
  // Both tables start from one free state, and every register pair must stay equal. These
  // invariants make the proof inductive.
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  for (genvar p = 0; p < PROFILES; p++) begin : entry
    logic [2*LANES+4:0] same;

    for (genvar i = 0; i < LANES; i++) begin : lane
      assign same[2*i] = u_real.profile[p].lane[i].seed == u_mutant.profile[p].lane[i].seed;
      assign same[2*i+1] = u_real.profile[p].lane[i].u_seed_gate.u_icg.enable_latch
                           == u_mutant.profile[p].lane[i].u_seed_gate.u_icg.enable_latch;
    end

    assign same[2*LANES+4:2*LANES] = {
      u_real.profile[p].group_sizes == u_mutant.profile[p].group_sizes,
      u_real.profile[p].lane_enables == u_mutant.profile[p].lane_enables,
      u_real.profile[p].key_two_beat == u_mutant.profile[p].key_two_beat,
      u_real.profile[p].u_sizes_gate.u_icg.enable_latch == u_mutant.profile[p].u_sizes_gate.u_icg.enable_latch,
      u_real.profile[p].u_control_gate.u_icg.enable_latch == u_mutant.profile[p].u_control_gate.u_icg.enable_latch
    };

    always_comb begin
      if (first) assume (&same);
      profile_state: assert (&same);
    end
  end

  // READ PORTS
  always_comb begin
    seeds_equal: assert (seeds_real == seeds_mutant);
    sizes_equal: assert (sizes_real == sizes_mutant);
    enables_equal: assert (enables_real == enables_mutant);
    two_beat_equal: assert (two_beat_real == two_beat_mutant);
  end
endmodule
