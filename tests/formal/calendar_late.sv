module calendar_late
  import hash_pkg::*;
(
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

  // DROPPED RESULTS
  // The second calendar never sees a late result for a context that is not waiting. Both
  // calendars must then hold the same state in every cycle and write the same bank words.
  logic dropped;
  logic reference_valid;

  assign dropped = result_valid & result_late & (u_calendar.context_state[result_index] != 2'd1);
  assign reference_valid = result_valid & ~dropped;

  logic                lowest_valid_calendar;
  logic                lowest_valid_reference;
  logic                other_valid_calendar;
  logic                other_valid_reference;
  logic [CTX_W-1:0]    taken_calendar;
  logic [CTX_W-1:0]    taken_reference;
  logic                valid_calendar;
  logic                valid_reference;
  logic                miss_calendar;
  logic                miss_reference;
  logic [CTX_W:0]      context_calendar;
  logic [CTX_W:0]      context_reference;
  logic [TAG_W-1:0]    tag_calendar;
  logic [TAG_W-1:0]    tag_reference;
  logic [RESULT_W-1:0] data_calendar;
  logic [RESULT_W-1:0] data_reference;

  hash_calendar #(.CONFIG_PORT(1'b1)) u_calendar (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .age_tick(age_tick), .request_start(request_start),
    .request_kind(request_kind), .request_granted(request_granted), .request_late(request_late),
    .request_two(request_two), .continue_beat(continue_beat), .beat_tag(beat_tag), .beat_context(beat_context),
    .result_valid(result_valid), .result_late(result_late), .result_index(result_index),
    .result_error(result_error), .result_data(result_data),
    .spare_lowest_valid(lowest_valid_calendar), .spare_other_valid(other_valid_calendar),
    .taken_context(taken_calendar), .rsp_valid(valid_calendar), .rsp_miss(miss_calendar),
    .rsp_context(context_calendar), .rsp_tag(tag_calendar), .rsp_data(data_calendar)
  );

  hash_calendar #(.CONFIG_PORT(1'b1)) u_reference (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .age_tick(age_tick), .request_start(request_start),
    .request_kind(request_kind), .request_granted(request_granted), .request_late(request_late),
    .request_two(request_two), .continue_beat(continue_beat), .beat_tag(beat_tag), .beat_context(beat_context),
    .result_valid(reference_valid), .result_late(result_late), .result_index(result_index),
    .result_error(result_error), .result_data(result_data),
    .spare_lowest_valid(lowest_valid_reference), .spare_other_valid(other_valid_reference),
    .taken_context(taken_reference), .rsp_valid(valid_reference), .rsp_miss(miss_reference),
    .rsp_context(context_reference), .rsp_tag(tag_reference), .rsp_data(data_reference)
  );

  // COMMON START STATE
  // Both calendars start from one free state, with or without a reset. Every register and gate
  // latch pair is asserted equal, which makes the proof inductive at depth 1.
  `define CALENDAR_A u_calendar
  `define CALENDAR_B u_reference
  `include "calendar_shared.svh"

  // CONTEXT ENTRIES AND THEIR BANK WORDS
  // A bank word is written only through the three recirculation write ports, with the same
  // address and data in both calendars, so word c stays equal while the enables of every write
  // to c agree. The enables are compared a cycle later, when the word would have changed.
  logic [2:0]       write_calendar;
  logic [2:0]       write_reference;
  logic [CTX_W-1:0] write_index;

  always_ff @(posedge clk) begin
    write_calendar <= {u_calendar.u_recirc_2.write_enable, u_calendar.u_recirc_1.write_enable,
                       u_calendar.u_recirc_0.write_enable};
    write_reference <= {u_reference.u_recirc_2.write_enable, u_reference.u_recirc_1.write_enable,
                        u_reference.u_recirc_0.write_enable};
    write_index <= result_index;
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : context_entry
    logic [4:0] same;
    logic       same_word;

    assign same = {
      u_calendar.g_context[c].state_q == u_reference.g_context[c].state_q,
      u_calendar.g_context[c].age_q == u_reference.g_context[c].age_q,
      u_calendar.g_context[c].tag_q == u_reference.g_context[c].tag_q,
      u_calendar.g_context[c].u_state_gate.u_icg.enable_latch == u_reference.g_context[c].u_state_gate.u_icg.enable_latch,
      u_calendar.g_context[c].u_tag_gate.u_icg.enable_latch == u_reference.g_context[c].u_tag_gate.u_icg.enable_latch
    };
    assign same_word = write_index != CTX_W'(c) || write_calendar == write_reference;

    always_comb begin
      if (first) assume (&same && same_word);
      unchanged: assert (&same && same_word);
    end
  end

  // BANK CONTENTS
  // The read word is free and shared by both calendars (calendar_shared.svh), which is sound
  // while the read pins and every write agree. The parked banks take only on-time results, which both calendars see.

  // PORTS AND BANK PINS
  always_comb begin
    ports_equal: assert (lowest_valid_calendar == lowest_valid_reference && other_valid_calendar == other_valid_reference
                         && taken_calendar == taken_reference && valid_calendar == valid_reference
                         && miss_calendar == miss_reference && context_calendar == context_reference
                         && tag_calendar == tag_reference && data_calendar == data_reference);
    parked_pins_equal: assert (u_calendar.parked_read == u_reference.parked_read
                               && u_calendar.entry_word == u_reference.entry_word
                               && u_calendar.u_parked_0.write_enable == u_reference.u_parked_0.write_enable);
    context_pins_equal: assert (u_calendar.pass == u_reference.pass
                                && u_calendar.entry_context == u_reference.entry_context);
  end
endmodule
