// Return calendar of one stage: response slots, recirculation contexts and result banks.
module hash_calendar
  import hash_pkg::*;
#(
  parameter bit CONFIG_PORT = 1'b0            // stage that takes configuration writes
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     age_tick,
  input  logic                     request_start,
  input  logic [1:0]               request_kind,
  input  logic                     request_granted,
  input  logic                     request_late,
  input  logic                     request_two,
  input  logic                     continue_beat,
  input  logic [TAG_W-1:0]         beat_tag,
  input  logic [CTX_W-1:0]         beat_context,
  input  logic                     result_valid,
  input  logic                     result_late,
  input  logic [CTX_W-1:0]         result_index,
  input  logic                     result_error,
  input  logic [32*(LANES-1)-1:0]  result_data,
  output logic                     spare_lowest_valid,
  output logic                     spare_other_valid,
  output logic [CTX_W-1:0]         taken_context,
  output logic                     rsp_valid,
  output logic                     rsp_miss,
  output logic [CTX_W:0]           rsp_context,
  output logic [TAG_W-1:0]         rsp_tag,
  output logic [32*(LANES-1)-1:0]  rsp_data
);

  localparam int RESULT_W = 32 * (LANES - 1);
  localparam int CONTEXTS = 1 << CTX_W;
  localparam int SLOTS = 32;
  localparam int WORD_W = 192;

  localparam logic [1:0] CONTEXT_FREE = 2'd0;
  localparam logic [1:0] CONTEXT_WAITING = 2'd1;
  localparam logic [1:0] CONTEXT_FILLED = 2'd2;

  localparam logic [2:0] SLOT_MISS = 3'd0;    // miss with no context
  localparam logic [2:0] SLOT_DONE = 3'd1;    // configuration write
  localparam logic [2:0] SLOT_MEET = 3'd2;    // result in the parked bank
  localparam logic [2:0] SLOT_LATE = 3'd3;    // miss with the context taken at grant
  localparam logic [2:0] SLOT_PASS = 3'd4;    // second pass, judged in cycle 15

  function automatic logic [CTX_W:0] lowest_set(input logic [CONTEXTS-1:0] bits);
    logic [15:0]      group_any;
    logic [15:0][2:0] group_low;
    logic [3:0]       group;
    group_any = '0;
    group_low = '0;
    group = '0;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[8 * g +: 8];
      for (int b = 7; b >= 0; b--) begin
        if (bits[8 * g + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    return {|group_any, group, group_low[group]};
  endfunction

  // CONTEXT CANDIDATES
  // A late grant takes the lowest context that was free last cycle and not taken then.
  // Both the lowest free context and the next one are kept, so the choice between them
  // waits only for last cycle's grant.
  logic [CONTEXTS-1:0]       state_free;
  logic [CONTEXTS-1:0]       free_now;        // free during this cycle
  logic [CONTEXTS-1:0]       free_other;      // and not offered this cycle
  logic [CTX_W:0]            lowest_q;
  logic [CTX_W:0]            other_q;
  logic [CTX_W-1:0]          offered;
  logic [CTX_W-1:0]          taken_q;
  logic [CONTEXTS-1:0]       take;

  assign offered = request_late ? other_q[CTX_W-1:0] : lowest_q[CTX_W-1:0];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      take[c] = request_late & (taken_q == CTX_W'(c));
      free_now[c] = state_free[c] & ~take[c];
      free_other[c] = free_now[c] & (offered != CTX_W'(c));
    end
  end

  always_ff @(posedge clk) begin
    lowest_q <= lowest_set(free_now);
    other_q <= lowest_set(free_other);
    taken_q <= offered;
  end

  assign spare_lowest_valid = lowest_q[CTX_W];
  assign spare_other_valid = other_q[CTX_W];
  assign taken_context = taken_q;

  // SLOT COUNT
  // This count runs with the reservation's own from the same reset, so both name a slot alike.
  logic [5:0] slot_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 6'd1;
    end
  end

  // SLOT WRITE
  // Every cycle writes the slot 15 cycles ahead, empty or not, so no slot is cleared.
  logic             broken;
  logic [2:0]       outcome;
  logic [4:0]       write_slot;
  logic [CTX_W-1:0] slot_context;

  assign broken = request_two & ~continue_beat;
  assign write_slot = 5'(slot_count + 6'd15);
  assign slot_context = (request_kind == KIND_SECOND_PASS) ? beat_context : taken_q;

  always_comb begin
    case (request_kind)
      KIND_LOOKUP:      outcome = (request_granted & ~broken) ? (request_late ? SLOT_LATE : SLOT_MEET) : SLOT_MISS;
      KIND_SECOND_PASS: outcome = SLOT_PASS;
      default:          outcome = CONFIG_PORT ? SLOT_DONE : SLOT_MISS;
    endcase
  end

  logic [SLOTS-1:0]             slot_valid;
  logic [SLOTS-1:0][2:0]        slot_outcome;
  logic [SLOTS-1:0][CTX_W-1:0]  slot_context_q;
  logic [SLOTS-1:0][TAG_W-1:0]  slot_tag;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic             slot_clk;
    logic             valid_q;
    logic [2:0]       outcome_q;
    logic [CTX_W-1:0] context_q;
    logic [TAG_W-1:0] tag_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (!rst_n || write_slot == 5'(k)),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= request_start;
      end
      outcome_q <= outcome;
      context_q <= slot_context;
      tag_q <= beat_tag;
    end

    assign slot_valid[k] = valid_q;
    assign slot_outcome[k] = outcome_q;
    assign slot_context_q[k] = context_q;
    assign slot_tag[k] = tag_q;
  end

  // SLOT READ AND JUDGEMENT
  // The slot of cycle 17 is read into registers in cycle 14 and judged in cycle 15. A take
  // granted last cycle is written only at the end of this one, so a second pass that meets
  // it sees it through the bypass.
  logic [5:0]                 read_word;
  logic                       entry_valid;
  logic [2:0]                 entry_outcome;
  logic [CTX_W-1:0]           entry_context;
  logic [TAG_W-1:0]           entry_tag;
  logic [5:0]                 entry_word;
  logic [CONTEXTS-1:0]        entry_select;   // entry_context, one-hot
  logic [1:0]                 selected_state;
  logic [TAG_W-1:0]           selected_tag;
  logic [CONTEXTS-1:0][1:0]   context_state;
  logic [CONTEXTS-1:0][TAG_W-1:0] context_tag;
  logic                       pass;
  logic                       filled_hit;
  logic                       waiting_hit;
  logic                       parked_read;
  logic [CONTEXTS-1:0]        release_context;

  assign read_word = slot_count + 6'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= slot_valid[read_word[4:0]];
    end
  end

  always_ff @(posedge clk) begin
    entry_outcome <= slot_outcome[read_word[4:0]];
    entry_context <= slot_context_q[read_word[4:0]];
    entry_tag <= slot_tag[read_word[4:0]];
    entry_word <= read_word;
    for (int c = 0; c < CONTEXTS; c++) begin
      entry_select[c] <= slot_context_q[read_word[4:0]] == CTX_W'(c);
    end
  end

  // The context is selected by a one-hot register to keep the decode and its fan-out
  // out of cycle 15.
  always_comb begin
    selected_state = '0;
    selected_tag = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      selected_state = selected_state | ({2{entry_select[c]}} & context_state[c]);
      selected_tag = selected_tag | ({TAG_W{entry_select[c]}} & context_tag[c]);
    end
  end

  assign pass = entry_valid & (entry_outcome == SLOT_PASS);
  assign parked_read = entry_valid & (entry_outcome == SLOT_MEET);
  assign filled_hit = (selected_state == CONTEXT_FILLED) & (selected_tag == entry_tag);
  assign waiting_hit = ((|(take & entry_select)) & (beat_tag == entry_tag))
                     | ((selected_state == CONTEXT_WAITING) & (selected_tag == entry_tag));

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      release_context[c] = pass & filled_hit & entry_select[c];
    end
  end

  // CONTEXT ENTRIES
  logic [CONTEXTS-1:0] fill;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      fill[c] = result_valid & result_late & (result_index == CTX_W'(c));
      state_free[c] = context_state[c] == CONTEXT_FREE;
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic             state_clk;
    logic             tag_clk;
    logic             expire;
    logic [1:0]       state_q;
    logic [2:0]       age_q;
    logic [TAG_W-1:0] tag_q;

    assign expire = age_tick & (age_q == 3'd6);

    clock_gate u_state_gate (
      .clk        (clk),
      .enable     (!rst_n || take[c] || fill[c] || release_context[c] || (age_tick && !state_free[c])),
      .test_enable(scan_en),
      .gated_clk  (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        state_q <= CONTEXT_FREE;
      end else if (take[c]) begin
        state_q <= CONTEXT_WAITING;
      end else if (release_context[c] || expire) begin
        state_q <= CONTEXT_FREE;
      end else if (fill[c]) begin
        state_q <= CONTEXT_FILLED;
      end
      age_q <= take[c] ? {2'b00, age_tick} : age_q + {2'b00, age_tick};
    end

    clock_gate u_tag_gate (
      .clk        (clk),
      .enable     (take[c]),
      .test_enable(scan_en),
      .gated_clk  (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= beat_tag;
    end

    assign context_state[c] = state_q;
    assign context_tag[c] = tag_q;
  end

  // BANKS
  // Parked word = slot modulo 64, context word = context index. Both hold the result and
  // its key-length error bit.
  logic [WORD_W-1:0] write_word;
  logic [WORD_W-1:0] parked_word;
  logic [WORD_W-1:0] context_word;

  assign write_word = {{(WORD_W - RESULT_W - 1){1'b0}}, result_error, result_data};

  sram_64x64_1r1w u_parked_0 (
    .clk          (clk),
    .read_enable  (parked_read),
    .read_address (entry_word),
    .read_data    (parked_word[63:0]),
    .write_enable (result_valid & ~result_late),
    .write_address(result_index[5:0]),
    .write_data   (write_word[63:0])
  );

  sram_64x64_1r1w u_parked_1 (
    .clk          (clk),
    .read_enable  (parked_read),
    .read_address (entry_word),
    .read_data    (parked_word[127:64]),
    .write_enable (result_valid & ~result_late),
    .write_address(result_index[5:0]),
    .write_data   (write_word[127:64])
  );

  sram_64x64_1r1w u_parked_2 (
    .clk          (clk),
    .read_enable  (parked_read),
    .read_address (entry_word),
    .read_data    (parked_word[191:128]),
    .write_enable (result_valid & ~result_late),
    .write_address(result_index[5:0]),
    .write_data   (write_word[191:128])
  );

  sram_128x64_1r1w u_recirc_0 (
    .clk          (clk),
    .read_enable  (pass),
    .read_address (entry_context),
    .read_data    (context_word[63:0]),
    .write_enable (result_valid & result_late),
    .write_address(result_index),
    .write_data   (write_word[63:0])
  );

  sram_128x64_1r1w u_recirc_1 (
    .clk          (clk),
    .read_enable  (pass),
    .read_address (entry_context),
    .read_data    (context_word[127:64]),
    .write_enable (result_valid & result_late),
    .write_address(result_index),
    .write_data   (write_word[127:64])
  );

  sram_128x64_1r1w u_recirc_2 (
    .clk          (clk),
    .read_enable  (pass),
    .read_address (entry_context),
    .read_data    (context_word[191:128]),
    .write_enable (result_valid & result_late),
    .write_address(result_index),
    .write_data   (write_word[191:128])
  );

  // CYCLE 16
  logic             judged_valid;
  logic             judged_parked;
  logic             judged_context_read;
  logic             judged_miss;
  logic             judged_context_valid;
  logic [CTX_W-1:0] judged_context;
  logic [TAG_W-1:0] judged_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judged_valid <= 1'b0;
    end else begin
      judged_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    judged_parked <= entry_outcome == SLOT_MEET;
    judged_context_read <= (entry_outcome == SLOT_PASS) & filled_hit;
    judged_miss <= (entry_outcome == SLOT_MISS) | (entry_outcome == SLOT_LATE) | ((entry_outcome == SLOT_PASS) & ~filled_hit);
    judged_context_valid <= (entry_outcome == SLOT_LATE) | ((entry_outcome == SLOT_PASS) & waiting_hit);
    judged_context <= entry_context;
    judged_tag <= entry_tag;
  end

  // RESPONSE REGISTERS
  logic [WORD_W-1:0] bank_word;
  logic              from_bank;
  logic              word_error;
  logic              output_clk;

  assign bank_word = judged_parked ? parked_word : context_word;
  assign from_bank = judged_parked | judged_context_read;
  assign word_error = from_bank & bank_word[RESULT_W];

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (!rst_n || judged_valid || rsp_valid),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_miss <= 1'b0;
      rsp_context <= '0;
      rsp_tag <= '0;
      rsp_data <= '0;
    end else begin
      rsp_valid <= judged_valid;
      rsp_miss <= judged_valid & (judged_miss | word_error);
      rsp_context <= (judged_valid & judged_context_valid) ? {1'b1, judged_context} : '0;
      rsp_tag <= judged_valid ? judged_tag : '0;
      rsp_data <= (judged_valid & from_bank & ~word_error) ? bank_word[RESULT_W-1:0] : '0;
    end
  end

endmodule
