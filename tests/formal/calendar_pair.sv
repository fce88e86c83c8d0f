module calendar_pair
  import hash_pkg::*;
#(
  parameter bit FILL_RULE = 1'b1  // 0 lets a late result reach context 31 while it is free
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic                     scan_en,
  input logic                     age_tick,
  input logic                     request_start,
  input logic [1:0]               request_kind,
  input logic                     request_granted,
  input logic                     request_late,
  input logic                     request_two,
  input logic                     continue_beat,
  input logic [TAG_W-1:0]         beat_tag,
  input logic [CTX_W-1:0]         beat_context,
  input logic                     result_valid,
  input logic                     result_late,
  input logic [CTX_W-1:0]         result_index,
  input logic                     result_error,
  input logic [32*(LANES-1)-1:0]  result_data,
  input logic [5:0][63:0]         bank_word
);
  localparam int RESULT_W = 32 * (LANES - 1);
  localparam int CONTEXTS = 1 << CTX_W;
  localparam int SLOTS = 32;

  logic                lowest_valid_real;
  logic                lowest_valid_mutant;
  logic                other_valid_real;
  logic                other_valid_mutant;
  logic [CTX_W-1:0]    taken_real;
  logic [CTX_W-1:0]    taken_mutant;
  logic                valid_real;
  logic                valid_mutant;
  logic                miss_real;
  logic                miss_mutant;
  logic [CTX_W:0]      context_real;
  logic [CTX_W:0]      context_mutant;
  logic [TAG_W-1:0]    tag_real;
  logic [TAG_W-1:0]    tag_mutant;
  logic [RESULT_W-1:0] data_real;
  logic [RESULT_W-1:0] data_mutant;

  // REAL CALENDAR AND MUTANT ON THE SAME INPUTS
  hash_calendar #(.CONFIG_PORT(1'b1)) u_real (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .age_tick(age_tick), .request_start(request_start),
    .request_kind(request_kind), .request_granted(request_granted), .request_late(request_late),
    .request_two(request_two), .continue_beat(continue_beat), .beat_tag(beat_tag), .beat_context(beat_context),
    .result_valid(result_valid), .result_late(result_late), .result_index(result_index),
    .result_error(result_error), .result_data(result_data),
    .spare_lowest_valid(lowest_valid_real), .spare_other_valid(other_valid_real), .taken_context(taken_real),
    .rsp_valid(valid_real), .rsp_miss(miss_real), .rsp_context(context_real), .rsp_tag(tag_real),
    .rsp_data(data_real)
  );

  hash_calendar_mutant #(.CONFIG_PORT(1'b1)) u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .age_tick(age_tick), .request_start(request_start),
    .request_kind(request_kind), .request_granted(request_granted), .request_late(request_late),
    .request_two(request_two), .continue_beat(continue_beat), .beat_tag(beat_tag), .beat_context(beat_context),
    .result_valid(result_valid), .result_late(result_late), .result_index(result_index),
    .result_error(result_error), .result_data(result_data),
    .spare_lowest_valid(lowest_valid_mutant), .spare_other_valid(other_valid_mutant), .taken_context(taken_mutant),
    .rsp_valid(valid_mutant), .rsp_miss(miss_mutant), .rsp_context(context_mutant), .rsp_tag(tag_mutant),
    .rsp_data(data_mutant)
  );

  // SAME STATE IN BOTH COPIES
  // Both copies start from one free state, and no reset is required. Every register pair must
  // then stay equal, except the age of context 31 while that context is free, which the
  // mutant counts and the real calendar holds. These invariants make the proof inductive.
  `define CALENDAR_A u_real
  `define CALENDAR_B u_mutant
  `include "calendar_shared.svh"

  for (genvar c = 0; c < CONTEXTS; c++) begin : context_entry
    localparam bit MUTATED = c == 31;

    logic       free;
    logic [4:0] same;

    assign free = u_real.g_context[c].state_q == 2'd0;
    assign same = {
      u_real.g_context[c].state_q == u_mutant.g_context[c].state_q,
      u_real.g_context[c].age_q == u_mutant.g_context[c].age_q,
      u_real.g_context[c].tag_q == u_mutant.g_context[c].tag_q,
      u_real.g_context[c].u_state_gate.u_icg.enable_latch == u_mutant.g_context[c].u_state_gate.u_icg.enable_latch,
      u_real.g_context[c].u_tag_gate.u_icg.enable_latch == u_mutant.g_context[c].u_tag_gate.u_icg.enable_latch
    };

    always_comb begin
      if (first) assume (&same);
      context_state: assert (same[4] && (same[3] || (MUTATED && free)) && same[2] && (same[1] || MUTATED) && same[0]);
    end
  end

  // BANK CONTENTS
  // The banks are written from the same inputs, so both copies hold the same words. A read
  // gives both copies one free word (calendar_shared.svh), which is sound as long as their
  // read pins agree, and that is asserted below.

  // LATE RESULTS FOR CONTEXT 31
  // The interface specification keeps every late result ahead of its context's age-out,
  // and a context is filled once per take, so no late result reaches a free context.
  always_comb begin
    if (FILL_RULE) begin
      assume (!(u_real.fill[31] && u_real.state_free[31]));
    end
  end

  // PORTS AND BANK PINS
  always_comb begin
    lowest_valid_equal: assert (lowest_valid_real == lowest_valid_mutant);
    other_valid_equal: assert (other_valid_real == other_valid_mutant);
    taken_equal: assert (taken_real == taken_mutant);
    valid_equal: assert (valid_real == valid_mutant);
    miss_equal: assert (miss_real == miss_mutant);
    context_equal: assert (context_real == context_mutant);
    tag_equal: assert (tag_real == tag_mutant);
    data_equal: assert (data_real == data_mutant);
    parked_pins_equal: assert (u_real.parked_read == u_mutant.parked_read && u_real.entry_word == u_mutant.entry_word);
    context_pins_equal: assert (u_real.pass == u_mutant.pass && u_real.entry_context == u_mutant.entry_context);
  end
endmodule
