// State shared by the calendar harnesses: two calendars, `CALENDAR_A and `CALENDAR_B (defined
// by the harness before it includes this file), start from one state, every control register,
// slot register and gate latch pair is assumed equal in the first cycle and asserted equal
// after, and both read one free word from each bank, which is sound while their read pins agree
// (the harness asserts that). The harness compares its contexts itself.

localparam int CONTROL = 29;

logic               first = 1'b1;
logic [CONTROL-1:0] same_control;

always_ff @(posedge clk) first <= 1'b0;

assign same_control = {
  `CALENDAR_A.lowest_q == `CALENDAR_B.lowest_q,
  `CALENDAR_A.other_q == `CALENDAR_B.other_q,
  `CALENDAR_A.taken_q == `CALENDAR_B.taken_q,
  `CALENDAR_A.slot_count == `CALENDAR_B.slot_count,
  `CALENDAR_A.entry_valid == `CALENDAR_B.entry_valid,
  `CALENDAR_A.entry_outcome == `CALENDAR_B.entry_outcome,
  `CALENDAR_A.entry_context == `CALENDAR_B.entry_context,
  `CALENDAR_A.entry_tag == `CALENDAR_B.entry_tag,
  `CALENDAR_A.entry_word == `CALENDAR_B.entry_word,
  `CALENDAR_A.entry_select == `CALENDAR_B.entry_select,
  `CALENDAR_A.judged_valid == `CALENDAR_B.judged_valid,
  `CALENDAR_A.judged_parked == `CALENDAR_B.judged_parked,
  `CALENDAR_A.judged_context_read == `CALENDAR_B.judged_context_read,
  `CALENDAR_A.judged_miss == `CALENDAR_B.judged_miss,
  `CALENDAR_A.judged_context_valid == `CALENDAR_B.judged_context_valid,
  `CALENDAR_A.judged_context == `CALENDAR_B.judged_context,
  `CALENDAR_A.judged_tag == `CALENDAR_B.judged_tag,
  `CALENDAR_A.rsp_valid == `CALENDAR_B.rsp_valid,
  `CALENDAR_A.rsp_miss == `CALENDAR_B.rsp_miss,
  `CALENDAR_A.rsp_context == `CALENDAR_B.rsp_context,
  `CALENDAR_A.rsp_tag == `CALENDAR_B.rsp_tag,
  `CALENDAR_A.rsp_data == `CALENDAR_B.rsp_data,
  `CALENDAR_A.u_output_gate.u_icg.enable_latch == `CALENDAR_B.u_output_gate.u_icg.enable_latch,
  `CALENDAR_A.u_parked_0.u_macro.rdata_out == `CALENDAR_B.u_parked_0.u_macro.rdata_out,
  `CALENDAR_A.u_parked_1.u_macro.rdata_out == `CALENDAR_B.u_parked_1.u_macro.rdata_out,
  `CALENDAR_A.u_parked_2.u_macro.rdata_out == `CALENDAR_B.u_parked_2.u_macro.rdata_out,
  `CALENDAR_A.u_recirc_0.u_macro.rdata_out == `CALENDAR_B.u_recirc_0.u_macro.rdata_out,
  `CALENDAR_A.u_recirc_1.u_macro.rdata_out == `CALENDAR_B.u_recirc_1.u_macro.rdata_out,
  `CALENDAR_A.u_recirc_2.u_macro.rdata_out == `CALENDAR_B.u_recirc_2.u_macro.rdata_out
};

always_comb begin
  if (first) assume (&same_control);
  control_state: assert (&same_control);
end

for (genvar k = 0; k < SLOTS; k++) begin : slot
  logic [4:0] same;

  assign same = {
    `CALENDAR_A.g_slot[k].valid_q == `CALENDAR_B.g_slot[k].valid_q,
    `CALENDAR_A.g_slot[k].outcome_q == `CALENDAR_B.g_slot[k].outcome_q,
    `CALENDAR_A.g_slot[k].context_q == `CALENDAR_B.g_slot[k].context_q,
    `CALENDAR_A.g_slot[k].tag_q == `CALENDAR_B.g_slot[k].tag_q,
    `CALENDAR_A.g_slot[k].u_gate.u_icg.enable_latch == `CALENDAR_B.g_slot[k].u_gate.u_icg.enable_latch
  };

  always_comb begin
    if (first) assume (&same);
    slot_state: assert (&same);
  end
end

assign `CALENDAR_A.u_parked_0.u_macro.word = bank_word[0];
assign `CALENDAR_A.u_parked_1.u_macro.word = bank_word[1];
assign `CALENDAR_A.u_parked_2.u_macro.word = bank_word[2];
assign `CALENDAR_A.u_recirc_0.u_macro.word = bank_word[3];
assign `CALENDAR_A.u_recirc_1.u_macro.word = bank_word[4];
assign `CALENDAR_A.u_recirc_2.u_macro.word = bank_word[5];
assign `CALENDAR_B.u_parked_0.u_macro.word = bank_word[0];
assign `CALENDAR_B.u_parked_1.u_macro.word = bank_word[1];
assign `CALENDAR_B.u_parked_2.u_macro.word = bank_word[2];
assign `CALENDAR_B.u_recirc_0.u_macro.word = bank_word[3];
assign `CALENDAR_B.u_recirc_1.u_macro.word = bank_word[4];
assign `CALENDAR_B.u_recirc_2.u_macro.word = bank_word[5];
