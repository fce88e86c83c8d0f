// Self-checking top-level testbench of the hash-engine access complex.
`timescale 1ns/1ps

module hash_tb;
  import hash_ref_pkg::*;

  // CLOCK, RESET AND SCAN
  // Clock and reset start low with the variables, ahead of any process. A gate-level run
  // from all ones would otherwise see a clock edge with reset high at time zero.
  real period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en;
  logic [39:0] scan_in;
  wire [39:0] scan_out;

  // STAGE PORTS
  beat_t drive_bus [STAGES];
  port_out_t sample_bus [STAGES];
  logic [STAGES-1:0] req_valid;
  logic [1:0] req_kind [STAGES];
  logic [STAGES-1:0] req_last;
  logic [383:0] req_key [STAGES];
  logic [3:0] req_profile [STAGES];
  logic [15:0] req_tag [STAGES];
  wire [STAGES-1:0] req_ready;
  wire [STAGES-1:0] rsp_valid;
  wire [STAGES-1:0] rsp_miss;
  wire [7:0] rsp_context [STAGES];
  wire [15:0] rsp_tag [STAGES];
  wire [WIDTH-1:0] rsp_data [STAGES];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    assign req_valid[stage] = drive_bus[stage].valid;
    assign req_kind[stage] = drive_bus[stage].kind;
    assign req_last[stage] = drive_bus[stage].last;
    assign req_key[stage] = drive_bus[stage].key;
    assign req_profile[stage] = drive_bus[stage].profile;
    assign req_tag[stage] = drive_bus[stage].tag;
    assign sample_bus[stage] = {req_ready[stage], rsp_valid[stage], rsp_miss[stage], rsp_context[stage],
                                rsp_tag[stage], rsp_data[stage]};
  end

  hash_complex dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s0_req_valid(req_valid[0]),
    .s0_req_kind(req_kind[0]),
    .s0_req_last(req_last[0]),
    .s0_req_key(req_key[0]),
    .s0_req_profile(req_profile[0]),
    .s0_req_tag(req_tag[0]),
    .s0_req_ready(req_ready[0]),
    .s0_rsp_valid(rsp_valid[0]),
    .s0_rsp_miss(rsp_miss[0]),
    .s0_rsp_context(rsp_context[0]),
    .s0_rsp_tag(rsp_tag[0]),
    .s0_rsp_data(rsp_data[0]),
    .s1_req_valid(req_valid[1]),
    .s1_req_kind(req_kind[1]),
    .s1_req_last(req_last[1]),
    .s1_req_key(req_key[1]),
    .s1_req_profile(req_profile[1]),
    .s1_req_tag(req_tag[1]),
    .s1_req_ready(req_ready[1]),
    .s1_rsp_valid(rsp_valid[1]),
    .s1_rsp_miss(rsp_miss[1]),
    .s1_rsp_context(rsp_context[1]),
    .s1_rsp_tag(rsp_tag[1]),
    .s1_rsp_data(rsp_data[1]),
    .s2_req_valid(req_valid[2]),
    .s2_req_kind(req_kind[2]),
    .s2_req_last(req_last[2]),
    .s2_req_key(req_key[2]),
    .s2_req_profile(req_profile[2]),
    .s2_req_tag(req_tag[2]),
    .s2_req_ready(req_ready[2]),
    .s2_rsp_valid(rsp_valid[2]),
    .s2_rsp_miss(rsp_miss[2]),
    .s2_rsp_context(rsp_context[2]),
    .s2_rsp_tag(rsp_tag[2]),
    .s2_rsp_data(rsp_data[2]),
    .s3_req_valid(req_valid[3]),
    .s3_req_kind(req_kind[3]),
    .s3_req_last(req_last[3]),
    .s3_req_key(req_key[3]),
    .s3_req_profile(req_profile[3]),
    .s3_req_tag(req_tag[3]),
    .s3_req_ready(req_ready[3]),
    .s3_rsp_valid(rsp_valid[3]),
    .s3_rsp_miss(rsp_miss[3]),
    .s3_rsp_context(rsp_context[3]),
    .s3_rsp_tag(rsp_tag[3]),
    .s3_rsp_data(rsp_data[3])
  );

  // TRAFFIC MIX
  typedef struct {
    bit [STAGES-1:0] ports;         // stages that issue new keys
    bit [STAGES-1:0] passes_on;     // stages that send their second passes
    int idle;                       // percent of cycles without a new key
    int two_beat;                   // percent of two-beat keys
    int mismatch;                   // percent of keys on a profile of the other length
    int broken;                     // percent of two-beat keys left without CONTINUE
    int stray;                      // percent of idle cycles with a stray CONTINUE
    int pass;                       // percent of cycles that send a due second pass
    int pass_early;                 // percent of late grants passed before their slot
    int pass_slot;                  // percent of contexts passed after their slot
    int pass_delay;                 // longest wait after the slot before a pass
    int bad_pass;                   // percent of passes with another tag or index
    int duplicate;                  // percent of passes sent twice
    int config_rate;                // percent of stage 0 cycles that send a queued write
    int config_elsewhere;           // percent of CONFIG beats on stages 1 to 3
  } mix_t;

  typedef struct {
    int due;
    int stage;
    int index;
    logic [15:0] tag;
  } pending_pass_t;

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
  } config_write_t;

  // BENCH STATE AND CHECKS
  class hash_bench;
    hash_ref_model model;
    hash_random rng;
    mix_t mix;
    beat_t drive [STAGES];
    int cycle;
    int cycle_limit;
    int mismatches;
    int failures;
    int xcheck_from;
    int reset_left;

    int tag_count [STAGES];
    bit continue_due [STAGES];
    logic [383:0] continue_key [STAGES];
    bit profile_two_beat [PROFILES];
    pending_pass_t pass_queue [$];
    config_write_t config_queue [$];
    slot_t by_tag [logic [15:0]];
    late_grant_t newest_late;

    // throughput window
    int window_from;
    int window_to;
    int window_count;
    realtime window_start_ns;
    realtime window_end_ns;

    function new(int seed);
      model = new();
      rng = new(seed);
      cycle = 0;
      cycle_limit = 20000;
      mismatches = 0;
      failures = 0;
      xcheck_from = -1;
      reset_left = 0;
      window_from = -1;
      window_to = -1;
      window_count = 0;
      window_start_ns = 0.0;
      window_end_ns = 0.0;
      newest_late.cycle = -1;
      for (int stage = 0; stage < STAGES; stage++) begin
        drive[stage] = '0;
        tag_count[stage] = 0;
        continue_due[stage] = 0;
        continue_key[stage] = '0;
      end
      for (int profile = 0; profile < PROFILES; profile++) profile_two_beat[profile] = 0;
      set_quiet();
    endfunction

    function void set_quiet();
      mix = '{ports: 4'b0000, passes_on: 4'b0000, idle: 100, two_beat: 0, mismatch: 0, broken: 0, stray: 0,
              pass: 0, pass_early: 0, pass_slot: 100, pass_delay: 0, bad_pass: 0, duplicate: 0, config_rate: 100,
              config_elsewhere: 0};
    endfunction

    // CYCLE
    function logic next_reset_level();
      if (reset_left == 0) return 1'b1;
      reset_left--;
      return 1'b0;
    endfunction

    function void finish_cycle(port_out_t got [STAGES], logic reset_level);
      for (int stage = 0; stage < STAGES; stage++) model.beat[stage] = drive[stage];
      model.rst_n = reset_level;
      model.step();
      check_outputs(got);
      observe(got);
      for (int stage = 0; stage < STAGES; stage++) drive[stage] = '0;
      cycle++;
      if (cycle > cycle_limit) begin
        $display("cycle limit %0d reached", cycle_limit);
        finish_run();
      end
      if (mismatches >= 10) begin
        $display("stopping after %0d mismatches", mismatches);
        finish_run();
      end
    endfunction

    function string outcome_text(slot_t slot);
      return $sformatf("%s, issued %0d, engine %0d, delay %0d, arrival %0d", slot.outcome.name(), slot.issue,
                       slot.engine, slot.delay, slot.arrival);
    endfunction

    function void check_outputs(port_out_t got [STAGES]);
      for (int stage = 0; stage < STAGES; stage++) begin
        port_out_t expected;
        expected = model.out[stage];
        if (xcheck_from >= 0 && cycle >= xcheck_from &&
            $isunknown({got[stage].ready, got[stage].valid, got[stage].miss, got[stage].context_field})) begin
          $display("UNKNOWN cycle %0d stage %0d ready %b valid %b miss %b context %b", cycle, stage,
                   got[stage].ready, got[stage].valid, got[stage].miss, got[stage].context_field);
          mismatches++;
        end
        if (!model.known || got[stage] === expected) continue;
        mismatches++;
        $display("MISMATCH cycle %0d stage %0d (%s)", cycle, stage, outcome_text(model.slot[stage]));
        if (got[stage].ready !== expected.ready)
          $display("  ready   expected %b got %b", expected.ready, got[stage].ready);
        if (got[stage].valid !== expected.valid)
          $display("  valid   expected %b got %b", expected.valid, got[stage].valid);
        if (got[stage].miss !== expected.miss)
          $display("  miss    expected %b got %b", expected.miss, got[stage].miss);
        if (got[stage].context_field !== expected.context_field)
          $display("  context expected %h got %h", expected.context_field, got[stage].context_field);
        if (got[stage].tag !== expected.tag)
          $display("  tag     expected %h got %h", expected.tag, got[stage].tag);
        if (got[stage].data !== expected.data)
          $display("  data    expected %h\n          got      %h", expected.data, got[stage].data);
      end
    endfunction

    // Records what the model predicted, and queues the second passes that a
    // stage would send for its late results.
    function void observe(port_out_t got [STAGES]);
      for (int stage = 0; stage < STAGES; stage++) begin
        if (cycle >= window_from && cycle < window_to && got[stage].valid === 1'b1 && got[stage].miss === 1'b0)
          window_count++;
        if (!model.known || !model.out[stage].valid) continue;
        by_tag[model.out[stage].tag] = model.slot[stage];
        if (model.out[stage].context_field[7] && rng.chance(mix.pass_slot))
          queue_pass(stage, int'(model.out[stage].context_field[6:0]), model.out[stage].tag,
                     cycle + rng.range(0, mix.pass_delay));
      end
      if (cycle == window_from - 1) window_start_ns = $realtime;
      if (cycle == window_to - 1) window_end_ns = $realtime;
      foreach (model.late_grants[entry]) begin
        newest_late = model.late_grants[entry];
        if (rng.chance(mix.pass_early)) begin
          queue_pass(model.late_grants[entry].stage, model.late_grants[entry].index, model.late_grants[entry].tag,
                     cycle + 1);
          pass_queue.push_front(pass_queue.pop_back());
        end
      end
      model.late_grants.delete();
    endfunction

    function void queue_pass(int stage, int index, logic [15:0] tag, int due);
      pending_pass_t pass;
      pass.due = due;
      pass.stage = stage;
      pass.index = index;
      pass.tag = tag;
      pass_queue.push_back(pass);
    endfunction

    function void require(bit condition, string what);
      if (condition) return;
      $display("not exercised: %s", what);
      failures++;
    endfunction

    function void finish_run();
      $display("model: %s", model.summary());
      $display("contexts at peak: %0d %0d %0d %0d", model.peak_contexts[0], model.peak_contexts[1],
               model.peak_contexts[2], model.peak_contexts[3]);
      foreach (model.faults[entry]) $display("model fault: %s", model.faults[entry]);
      $display("FIGURE cycles %0d", cycle);
      if (mismatches == 0 && failures == 0 && model.faults.size() == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d mismatches, %0d missing cases, %0d model faults", mismatches, failures, model.faults.size());
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    // BEATS
    // Tags carry their stage in bits 15:14, so that no two packets of a stage
    // in flight share one. Bit 13 marks broken keys, whose contexts are never
    // read.
    function logic [15:0] new_tag(int stage);
      tag_count[stage]++;
      return {2'(stage), 1'b0, 13'(tag_count[stage])};
    endfunction

    function logic [15:0] broken_tag(int stage);
      return new_tag(stage) | 16'h2000;
    endfunction

    function int pick_profile(int beats);
      int profile;
      bit want_two_beat;
      want_two_beat = (beats == 2) ^ rng.chance(mix.mismatch);
      profile = 0;
      for (int attempt = 0; attempt < 32; attempt++) begin
        profile = rng.below(PROFILES);
        if (profile_two_beat[profile] == want_two_beat) return profile;
      end
      return profile;
    endfunction

    function beat_t lookup_beat(int stage, int beats, int profile);
      beat_t value;
      value = '0;
      value.valid = 1'b1;
      value.kind = KIND_LOOKUP;
      value.last = beats == 1;
      value.key = rng.beat();
      value.profile = 4'(profile);
      value.tag = new_tag(stage);
      if (beats == 2) begin
        continue_due[stage] = 1;
        continue_key[stage] = rng.beat();
      end
      return value;
    endfunction

    // Profile, tag and last of a CONTINUE beat are ignored, so they carry noise.
    function beat_t continue_beat(logic [383:0] key);
      beat_t value;
      value.valid = 1'b1;
      value.kind = KIND_CONTINUE;
      value.last = 1'(rng.below(2));
      value.key = key;
      value.profile = 4'(rng.below(PROFILES));
      value.tag = 16'(rng.next32());
      return value;
    endfunction

    // The CONTINUE of the stage's last split key, sent now.
    function beat_t continue_of(int stage);
      continue_due[stage] = 0;
      return continue_beat(continue_key[stage]);
    endfunction

    function beat_t pass_beat(int index, logic [15:0] tag);
      beat_t value;
      value.valid = 1'b1;
      value.kind = KIND_SECOND_PASS;
      value.last = 1'(rng.below(2));
      value.key = rng.beat();
      value.key[6:0] = 7'(index);
      value.profile = 4'(rng.below(PROFILES));
      value.tag = tag;
      return value;
    endfunction

    function beat_t config_beat(int stage, logic [15:0] address, logic [31:0] data);
      beat_t value;
      value.valid = 1'b1;
      value.kind = KIND_CONFIG;
      value.last = 1'(rng.below(2));
      value.key = rng.beat();
      value.key[15:0] = address;
      value.key[63:32] = data;
      value.profile = 4'(rng.below(PROFILES));
      value.tag = new_tag(stage);
      return value;
    endfunction

    function beat_t random_beat();
      beat_t value;
      value.valid = 1'(rng.below(2));
      value.kind = 2'(rng.below(4));
      value.last = 1'(rng.below(2));
      value.key = rng.beat();
      value.profile = 4'(rng.below(PROFILES));
      value.tag = 16'(rng.next32());
      return value;
    endfunction

    function int due_pass(int stage);
      foreach (pass_queue[entry])
        if (pass_queue[entry].stage == stage && pass_queue[entry].due <= cycle) return entry;
      return -1;
    endfunction

    // Order of choice: a pending CONTINUE, a queued write, a due second pass,
    // then idle or a new key.
    function beat_t next_beat(int stage);
      int entry;
      if (continue_due[stage]) begin
        continue_due[stage] = 0;
        if (!rng.chance(mix.broken)) return continue_beat(continue_key[stage]);
      end
      if (stage == 0 && config_queue.size() > 0 && model.predict(0).ready && rng.chance(mix.config_rate)) begin
        config_write_t write;
        write = config_queue.pop_front();
        return config_beat(0, write.address, write.data);
      end
      entry = due_pass(stage);
      if (entry >= 0 && mix.passes_on[stage] && rng.chance(mix.pass)) begin
        pending_pass_t pass;
        pass = pass_queue[entry];
        pass_queue.delete(entry);
        if (rng.chance(mix.duplicate)) queue_pass(stage, pass.index, pass.tag, cycle + rng.range(20, 60));
        // A tag from another stage's range is held by no packet of this one.
        if (rng.chance(mix.bad_pass)) begin
          if (rng.chance(50)) pass.tag[14] = ~pass.tag[14];
          else pass.index = rng.below(CONTEXTS);
        end
        return pass_beat(pass.index, pass.tag);
      end
      if (!mix.ports[stage] || rng.chance(mix.idle)) begin
        if (rng.chance(mix.stray)) return continue_beat(rng.beat());
        return '0;
      end
      if (stage != 0 && rng.chance(mix.config_elsewhere))
        return config_beat(stage, 16'(rng.below(PROFILES) * 16 + rng.below(10)), rng.next32());
      begin
        int beats;
        beats = rng.chance(mix.two_beat) ? 2 : 1;
        if (beats == 2 && rng.chance(mix.broken)) begin
          beat_t value;
          value = lookup_beat(stage, 2, pick_profile(2));
          value.tag = broken_tag(stage);
          continue_due[stage] = 0;
          return value;
        end
        return lookup_beat(stage, beats, pick_profile(beats));
      end
    endfunction

    function void traffic_beats();
      for (int stage = 0; stage < STAGES; stage++) drive[stage] = next_beat(stage);
    endfunction

    // No new work; a pending CONTINUE is still sent.
    // A function call in a conditional expression is evaluated in Verilator even
    // when the other arm is taken, so calls that draw random numbers stay in if
    // statements.
    function void idle_beats();
      for (int stage = 0; stage < STAGES; stage++) begin
        drive[stage] = '0;
        if (continue_due[stage]) drive[stage] = continue_of(stage);
      end
    endfunction

    function void split_key_beats();
      for (int stage = 0; stage < STAGES; stage++) drive[stage] = lookup_beat(stage, 2, pick_profile(2));
    endfunction

    function void continue_beats();
      for (int stage = 0; stage < STAGES; stage++) drive[stage] = continue_of(stage);
    endfunction

    // Every port busy, every stage sending its second passes.
    function void set_traffic(int idle, int two_beat);
      mix.ports = 4'b1111;
      mix.passes_on = 4'b1111;
      mix.idle = idle;
      mix.two_beat = two_beat;
    endfunction

    // Refused or dropped split keys leave no CONTINUE to send.
    function void forget_continues();
      for (int stage = 0; stage < STAGES; stage++) continue_due[stage] = 0;
    endfunction

    // CONFIGURATION
    function void queue_write(logic [15:0] address, logic [31:0] data);
      config_write_t write;
      write.address = address;
      write.data = data;
      config_queue.push_back(write);
    endfunction

    // Writes every field of every profile. Key length: 0 one beat, 1 two
    // beats, 2 one beat for profiles 0 to 7 and two beats for 8 to 15.
    function void queue_profiles(int key_length, bit all_lanes);
      for (int profile = 0; profile < PROFILES; profile++) begin
        logic [15:0] ecmp_size;
        logic [15:0] lag_size;
        logic [31:0] control;
        bit two_beat;
        for (int lane = 0; lane < LANES; lane++) queue_write(16'(profile * 16 + lane), rng.next32());
        ecmp_size = 16'(rng.range(1, 65535));
        lag_size = 16'(rng.range(1, 300));
        if (profile == 3) ecmp_size = 16'd0;
        if (profile == 5) lag_size = 16'd1;
        if (profile == 6) ecmp_size = 16'hFFFF;
        queue_write(16'(profile * 16 + 8), {lag_size, ecmp_size});
        two_beat = key_length == 1 || (key_length == 2 && profile >= 8);
        control = rng.next32() & 32'hFFFF_FEC0;
        control[LANES-1:0] = all_lanes ? '1 : LANES'(rng.next32());
        if (profile == 0 || profile == 8) control[LANES-1:0] = '1;
        control[8] = two_beat;
        queue_write(16'(profile * 16 + 9), control);
        profile_two_beat[profile] = two_beat;
      end
    endfunction

    // After a reset the control registers are clear: queue them again, and
    // any seed or size that the reset may have caught in flight. Profiles 8
    // to 15 take two-beat keys again once their writes land.
    function void queue_after_reset();
      config_queue.delete();
      for (int profile = 0; profile < PROFILES; profile++) begin
        logic [31:0] control;
        for (int lane = 0; lane < LANES; lane++)
          if (!model.profiles[profile].seed_known[lane]) queue_write(16'(profile * 16 + lane), rng.next32());
        if (!model.profiles[profile].sizes_known) queue_write(16'(profile * 16 + 8), rng.next32() & 32'h00FF_FFFF);
        control = '0;
        control[LANES-1:0] = LANES'(rng.next32()) | LANES'(1);
        control[8] = profile >= 8;
        queue_write(16'(profile * 16 + 9), control);
      end
      for (int profile = 0; profile < PROFILES; profile++) profile_two_beat[profile] = profile >= 8;
    endfunction

    // A random write to a profile in use, or to the age period.
    function void queue_random_write();
      int profile;
      int field;
      logic [31:0] data;
      profile = rng.below(PROFILES);
      field = rng.below(10);
      data = rng.next32();
      if (field == 9) begin
        data[LANES-1:0] = data[LANES-1:0] | LANES'(1);
        profile_two_beat[profile] = data[8];
      end
      if (field == 6 || field == 7) field = 8;
      queue_write(16'(profile * 16 + field), data);
    endfunction

    function bit ready_again();
      return reset_left == 0 && model.predict(0).ready && model.rst_previous === 1'b1;
    endfunction

    function bit all_queues_filled();
      foreach (model.queue_full_seen[engine])
        if (model.queue_full_seen[engine] == 0) return 0;
      return 1;
    endfunction

    function bit contexts_full();
      for (int stage = 0; stage < STAGES; stage++)
        if (model.contexts_in_use(stage) < CONTEXTS) return 0;
      return 1;
    endfunction

    function slot_t slot_of(logic [15:0] tag);
      slot_t none;
      none.outcome = OUT_NONE;
      if (by_tag.exists(tag)) return by_tag[tag];
      return none;
    endfunction

    function int late_index_tag(int stage, int index);
      foreach (pass_queue[entry])
        if (pass_queue[entry].stage == stage && pass_queue[entry].index == index) return int'(pass_queue[entry].tag);
      return -1;
    endfunction
  endclass

  hash_bench bench;
  string test;
  int seed;
  int reset_cycles;                 // the minimum, or a shorter reset from +reset_cycles

  // CLOCK
  initial begin
    clk = 1'b0;
    period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ACTIVITY DUMP
  // Built in only with HASH_TB_DUMP, so the checking runs stay as they are.
`ifdef HASH_TB_DUMP
  initial begin
    string dump_file;
    dump_file = "activity.vcd";
    void'($value$plusargs("dump=%s", dump_file));
    $dumpfile(dump_file);
    $dumpvars(0, dut);
  end
`endif

  // WATCHDOG
  initial begin
    #(1ns);
    #(period_ns * 1ns * 40000.0);
    $display("watchdog: no end after 40000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

  // ONE CYCLE
  // Inputs are driven at the falling edge in the middle of their cycle, and
  // outputs are read just after, so both belong to the same cycle.
  task automatic step();
    rst_n = bench.next_reset_level();
    drive_bus = bench.drive;
    #(1ps);
    bench.finish_cycle(sample_bus, rst_n);
    @(negedge clk);
  endtask

  task automatic traffic(int cycles);
    repeat (cycles) begin
      bench.traffic_beats();
      step();
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      bench.idle_beats();
      step();
    end
  endtask

  // Sends every queued write from stage 0, with the current mix elsewhere.
  task automatic drain_config();
    int saved_rate;
    saved_rate = bench.mix.config_rate;
    bench.mix.config_rate = 100;
    while (bench.config_queue.size() > 0) traffic(1);
    bench.mix.config_rate = saved_rate;
  endtask

  // Runs the current traffic until the reset is over and ready is back, then
  // queues the profile writes that the reset undid.
  task automatic resume_after_reset();
    while (!bench.ready_again()) traffic(1);
    bench.queue_after_reset();
  endtask

  task automatic reset_with_traffic(int length);
    bench.reset_left = length;
    traffic(length);
    resume_after_reset();
  endtask

  // Late lookups with every stage's passes held back, until no stage has a
  // context left.
  task automatic fill_contexts();
    bench.mix.passes_on = 4'b0000;
    for (int guard = 0; guard < 3000 && !bench.contexts_full(); guard++) traffic(1);
    bench.require(bench.contexts_full(), "every context of every stage taken");
  endtask

  task automatic start_bench(int reset_length);
    bench.reset_left = reset_length;
    idle(reset_length + 4);
  endtask

  // Profiles 0 to 7 take one-beat keys and 8 to 15 two-beat keys.
  task automatic start_with_profiles(int reset_length);
    start_bench(reset_length);
    bench.queue_profiles(2, 0);
    drain_config();
  endtask

  task automatic wind_down(int traffic_cycles, int idle_cycles);
    bench.mix.idle = 100;
    traffic(traffic_cycles);
    idle(idle_cycles);
  endtask

  // Second passes held back so far, sent with no new keys.
  task automatic send_held_passes(int limit);
    bench.mix.idle = 100;
    bench.mix.passes_on = 4'b1111;
    for (int guard = 0; guard < limit && bench.pass_queue.size() > 0; guard++) traffic(1);
    idle(30);
  endtask

  // Scan shifting with noise on every input leaves the complex in an unknown
  // state; CONFIG beats among the noise may write the profiles.
  task automatic scan_noise(int cycles);
    bench.model.forget();
    scan_en = 1'b1;
    repeat (cycles) begin
      scan_in = 40'({bench.rng.next32(), bench.rng.next32()});
      for (int stage = 0; stage < STAGES; stage++) bench.drive[stage] = bench.random_beat();
      step();
    end
    scan_en = 1'b0;
    scan_in = '0;
    bench.forget_continues();
  endtask

  // A second pass from one stage, then time for its response.
  task automatic send_pass(int stage, int index, logic [15:0] tag);
    bench.drive[stage] = bench.pass_beat(index, tag);
    step();
    idle(20);
  endtask

  // Every stage looks up one profile in two cycles in a row, so that engines 0
  // to 3 take it in the first and engines 4 to 7 in the second, and so on
  // through the profiles. Right after a reset the lane enables and key-length
  // bits are clear, so each lookup is a hit with a zero result.
  task automatic cleared_profile_lookups();
    logic [15:0] tags [PROFILES][2*STAGES];
    for (int profile = 0; profile < PROFILES; profile++) begin
      for (int half = 0; half < 2; half++) begin
        for (int stage = 0; stage < STAGES; stage++) begin
          bench.drive[stage] = bench.lookup_beat(stage, 1, profile);
          tags[profile][half*STAGES + stage] = bench.drive[stage].tag;
        end
        step();
      end
    end
    idle(30);
    for (int profile = 0; profile < PROFILES; profile++) begin
      bit [ENGINES-1:0] engines;
      engines = '0;
      for (int entry = 0; entry < 2 * STAGES; entry++) begin
        slot_t slot;
        slot = bench.slot_of(tags[profile][entry]);
        if (slot.outcome == OUT_HIT && slot.out.data == '0 && slot.engine >= 0) engines[slot.engine] = 1'b1;
      end
      bench.require(engines == '1, $sformatf("profile %0d cleared by the reset at every engine", profile));
    end
  endtask

  // Engines 0 to 3 take a one-beat key each, so that stage 0's two-beat key in
  // the next cycle goes to engine 4. Stage 0's one-beat key two cycles later
  // would arrive together with that key, so it starts a cycle late on engine 0.
  task automatic delayed_start(int two_beat_profile);
    logic [15:0] tag;
    for (int stage = 0; stage < STAGES; stage++)
      bench.drive[stage] = bench.lookup_beat(stage, 1, bench.pick_profile(1));
    step();
    bench.drive[0] = bench.lookup_beat(0, 2, two_beat_profile);
    step();
    bench.drive[0] = bench.continue_of(0);
    step();
    bench.drive[0] = bench.lookup_beat(0, 1, bench.pick_profile(1));
    tag = bench.drive[0].tag;
    step();
    idle(30);
    bench.require(bench.slot_of(tag).outcome == OUT_HIT && bench.slot_of(tag).engine == 0 && bench.slot_of(tag).delay == 1,
                  "a start on engine 0 delayed for the arrival mask");
  endtask

  // TESTS
  task automatic test_workload();
    start_bench(4);
    bench.queue_profiles(0, 1);

    // One seed is written again after the control registers, with its lane
    // bits clear and bit 8 set. A control register that took this write would
    // turn every lookup on its profile into a key-length error.
    bench.queue_write(16'h0000, (bench.rng.next32() & ~32'(LANES'('1))) | 32'h0000_0100);
    drain_config();
    idle(20);
    bench.mix.ports = 4'b1111;
    bench.mix.idle = 0;
    bench.window_from = bench.cycle + SLOT_DELAY + 40;
    bench.window_to = bench.window_from + 1600;
    traffic(1700);
    idle(40);
    $display("FIGURE lookups_per_ns %0.4f", bench.window_count / (bench.window_end_ns - bench.window_start_ns));
    $display("FIGURE steady_from_ns %0.3f", bench.window_start_ns);
    $display("FIGURE steady_to_ns %0.3f", bench.window_end_ns);
    bench.require(bench.model.count_late + bench.model.count_no_engine + bench.model.count_no_context +
                  bench.model.count_key_error == 0, "every workload lookup meets its slot");
    bench.require(bench.model.count_hit >= 4 * 1690, "four lookups a cycle");

    // delayed start on engine 0
    bench.set_quiet();
    bench.queue_write(16'(15 * 16 + 9), 32'h0000_0100 | 32'(LANES'('1)));
    bench.profile_two_beat[15] = 1;
    drain_config();
    delayed_start(15);

    // minimum reset, then lookups on every profile
    start_bench(reset_cycles);
    cleared_profile_lookups();
  endtask

  task automatic test_two_beat();
    start_with_profiles(3);

    // Two-beat keys in step on every port match the engines' capacity
    // exactly, so every one of them meets its slot.
    bench.mix.ports = 4'b1111;
    bench.mix.idle = 0;
    bench.mix.two_beat = 100;
    traffic(300);
    idle(30);
    bench.require(bench.model.count_late + bench.model.count_no_engine + bench.model.count_no_context == 0,
                  "two-beat keys in step all in time");

    // Storms: a few one-beat keys put the ports out of step, the backlog
    // grows and the queues fill.
    bench.mix.two_beat = 85;
    traffic(400);
    for (int guard = 0; guard < 1500 && !bench.all_queues_filled(); guard++) traffic(1);
    bench.mix.passes_on = 4'b1111;
    bench.mix.pass = 100;
    bench.mix.pass_delay = 30;
    traffic(500);
    bench.mix.two_beat = 100;
    traffic(200);
    wind_down(200, 40);
    bench.require(bench.model.count_late > 0, "late two-beat grants");
    bench.require(bench.model.count_no_engine + bench.model.count_no_context > 0, "two-beat keys with no grant");
    bench.require(bench.model.count_room_two_beat > 0, "queue room refusing a two-beat key");
    bench.require(bench.model.count_two_beat_hit > 0, "two-beat keys meeting their slot");
    bench.require(bench.model.count_pass_hit > 0, "second passes returning results");
    for (int engine = 0; engine < ENGINES; engine++)
      bench.require(bench.model.queue_full_seen[engine] > 0, $sformatf("queue of engine %0d full", engine));
  endtask

  task automatic test_mixed();
    start_with_profiles(reset_cycles);
    bench.set_traffic(15, 45);
    bench.mix.mismatch = 5;
    bench.mix.broken = 3;
    bench.mix.stray = 10;
    bench.mix.pass = 70;
    bench.mix.pass_early = 10;
    bench.mix.pass_delay = 40;
    bench.mix.bad_pass = 10;
    bench.mix.duplicate = 10;
    traffic(1500);
    bench.mix.idle = 0;
    bench.mix.two_beat = 70;
    traffic(600);
    wind_down(150, 40);
    bench.require(bench.model.count_hit > 0 && bench.model.count_late > 0, "hits and late grants");
    bench.require(bench.model.count_delayed > 0, "a start delayed for the arrival mask");
    bench.require(bench.model.count_key_error > 0, "key-length errors");
    bench.require(bench.model.count_broken > 0, "broken two-beat keys");
    bench.require(bench.model.count_stray_continue > 0, "stray CONTINUE beats");
    bench.require(bench.model.count_pass_hit > 0 && bench.model.count_pass_free > 0, "second passes");
  endtask

  task automatic test_recirc();
    int aged_before;
    int pass_hits_before;
    start_with_profiles(reset_cycles);

    // every kind of second pass
    bench.set_traffic(0, 85);
    bench.mix.pass = 100;
    bench.mix.pass_early = 100;
    bench.mix.pass_slot = 0;
    bench.mix.pass_delay = 40;
    traffic(250);

    // A late result lands at most two cycles after the slot's limit, long
    // before a stage could pass it, so a context is seen waiting only when a
    // packet's second pass goes out ahead of its lookup. The pass names the
    // context that stage 0's next late grant will take: no pass of stage 0
    // may free one in between, and no key of its own may be granted first.
    bench.mix.pass_early = 0;
    for (int attempt = 0; attempt < 80 && bench.model.count_pass_waiting == 0; attempt++) begin
      logic [15:0] tag;
      bench.mix.passes_on = 4'b1110;
      traffic(16);
      bench.traffic_beats();
      if (bench.drive[0].kind != KIND_CONTINUE) begin
        bench.drive[0] = '0;
        bench.continue_due[0] = 0;
      end
      step();
      tag = bench.new_tag(0);
      bench.traffic_beats();
      bench.continue_due[0] = 0;
      bench.drive[0] = bench.pass_beat(bench.model.first_available(0), tag);
      step();
      bench.traffic_beats();
      bench.drive[0] = bench.lookup_beat(0, 2, bench.pick_profile(2));
      bench.drive[0].tag = tag;
      step();
      traffic(4);
    end
    bench.set_traffic(0, 70);
    bench.mix.pass_early = 20;
    bench.mix.pass_slot = 100;
    bench.mix.bad_pass = 10;
    bench.mix.duplicate = 15;
    traffic(250);

    // exhaustion of stage 0, whose passes are held back
    bench.mix.passes_on = 4'b1110;
    bench.mix.pass_early = 0;
    for (int guard = 0; guard < 3000 && bench.model.count_no_context == 0; guard++) traffic(1);
    traffic(50);
    bench.require(bench.model.peak_contexts[0] == CONTEXTS, "all contexts of stage 0 in use");
    bench.require(bench.model.count_no_context > 0, "a late lookup with no context left");
    bench.mix.passes_on = 4'b1111;
    traffic(300);
    bench.mix.idle = 100;
    traffic(200);

    // age-out with the shortest period
    bench.queue_write(ADDRESS_AGE_PERIOD, 32'h0000_0003);
    drain_config();
    bench.mix.passes_on = 4'b0000;
    bench.mix.idle = 0;
    traffic(120);
    bench.mix.idle = 100;
    traffic(100);
    bench.mix.passes_on = 4'b1111;
    traffic(100);
    bench.mix.idle = 0;
    bench.mix.pass_early = 30;
    traffic(200);
    wind_down(100, 30);

    // Every context of every stage is taken and freed by its second pass,
    // then taken again. With no tick in between, all start from age 0.
    bench.queue_write(ADDRESS_AGE_PERIOD, 32'h0000_FFFF);
    drain_config();
    idle(10);
    bench.mix.idle = 0;
    bench.mix.two_beat = 85;
    bench.mix.pass = 100;
    bench.mix.pass_early = 0;
    bench.mix.pass_slot = 100;
    bench.mix.pass_delay = 20;
    bench.mix.bad_pass = 0;
    bench.mix.duplicate = 0;
    fill_contexts();
    aged_before = bench.model.count_aged_out;
    pass_hits_before = bench.model.count_pass_hit;
    bench.mix.passes_on = 4'b1111;
    bench.mix.duplicate = 50;
    traffic(300);
    bench.require(bench.model.count_pass_hit >= pass_hits_before + STAGES * CONTEXTS, "every context freed by a pass");
    bench.mix.duplicate = 0;
    fill_contexts();

    // A period of 64 ages them all out together at its seventh tick, while
    // late lookups press for contexts. The held passes then find them free
    // or held for another tag.
    bench.queue_write(ADDRESS_AGE_PERIOD, 32'd64);
    drain_config();
    traffic(8 * 64 + 100);
    bench.require(bench.model.count_aged_out >= aged_before + STAGES * CONTEXTS, "every context aged out");
    send_held_passes(1500);
    bench.require(bench.model.count_pass_hit > 0, "second pass finding its context filled");
    bench.require(bench.model.count_pass_waiting > 0, "second pass finding its context waiting");
    bench.require(bench.model.count_pass_free > 0, "second pass finding its context free");
    bench.require(bench.model.count_pass_other_tag > 0, "second pass finding its context held for another tag");
    bench.require(bench.model.count_aged_out > 0, "contexts aged out");
  endtask

  task automatic test_config();
    start_with_profiles(reset_cycles);

    // writes to profiles in use at full load
    bench.set_traffic(0, 0);
    bench.mix.pass = 100;
    bench.mix.pass_delay = 20;
    bench.mix.mismatch = 10;
    bench.mix.config_rate = 40;
    bench.mix.config_elsewhere = 3;
    for (int round = 0; round < 8; round++) begin
      repeat (12) bench.queue_random_write();
      bench.queue_write(16'(16 * bench.rng.below(16) + 10 + bench.rng.below(6)), bench.rng.next32());
      bench.queue_write(16'h0200 + 16'(bench.rng.below(256)), bench.rng.next32());
      bench.queue_write(ADDRESS_AGE_PERIOD, round % 2 == 0 ? 32'(bench.rng.range(0, 40)) :
                                                             32'(bench.rng.range(200, 1500)));
      bench.mix.two_beat = round < 4 ? 0 : 60;
      traffic(110);
    end
    drain_config();
    wind_down(80, 30);
    bench.require(bench.model.count_config > 100, "configuration writes under load");
    bench.require(bench.model.count_config_refused > 0, "CONFIG beats on stages 1 to 3");
    bench.require(bench.model.count_config_ignored > 0, "writes to unused addresses");
    bench.require(bench.model.count_key_error > 0, "key-length errors");
    bench.require(bench.model.count_pass_error > 0, "second pass of a late key-length error");
    bench.require(bench.model.count_hit > 1000, "lookups completed");
  endtask

  // Around a reset from cycle R: split keys accepted in R-1 and R+1, one
  // refused in the last cycle of low ready, and new work in the first cycle of
  // high ready.
  task automatic reset_around_keys();
    int ready_cycle;
    bench.idle_beats();
    step();
    bench.split_key_beats();
    step();
    bench.reset_left = reset_cycles;
    ready_cycle = bench.cycle + reset_cycles + 2;
    bench.continue_beats();
    step();
    bench.split_key_beats();
    step();
    bench.continue_beats();
    step();
    bench.queue_after_reset();
    while (bench.cycle < ready_cycle - 1) idle(1);
    if (bench.cycle < ready_cycle) begin
      bench.drive[0] = bench.lookup_beat(0, 2, 8);
      bench.drive[1] = bench.lookup_beat(1, 2, 9);
      step();
    end
    bench.drive[0] = bench.continue_of(0);
    bench.drive[1] = bench.continue_of(1);
    bench.drive[2] = bench.lookup_beat(2, 1, 0);
    bench.drive[3] = bench.lookup_beat(3, 2, 10);
    bench.require(bench.cycle == ready_cycle, "access in the first cycle of ready");
    step();
  endtask

  // A late result that arrives in cycle R + 2 of a reset from cycle R is still
  // in its tile's output register in the tile's first reset cycle. Its second
  // pass, sent in the first cycle of high ready, must find the context free.
  task automatic reset_at_late_arrival();
    late_grant_t late;
    bench.mix.passes_on = 4'b0000;
    bench.newest_late.cycle = -1;
    for (int guard = 0; guard < 500 && bench.newest_late.cycle < 0; guard++) traffic(1);
    late = bench.newest_late;
    bench.require(late.cycle >= 0, "a late grant ahead of the reset");
    if (late.cycle < 0) return;
    while (bench.cycle < late.arrival - 2) traffic(1);
    bench.reset_left = reset_cycles;
    traffic(reset_cycles);
    while (!bench.ready_again()) idle(1);
    bench.queue_after_reset();
    $display("held pass: stage %0d context %0d issued in cycle %0d", late.stage, late.index, bench.cycle);
    send_pass(late.stage, late.index, late.tag);
    bench.require(bench.slot_of(late.tag).outcome == OUT_PASS_FREE, "late result dropped in its tile by a reset");
  endtask

  task automatic test_reset();
    int pass_free_before;
    // from the noise left by scan shifting
    scan_noise(40);
    start_with_profiles(reset_cycles);

    // late result in flight at a minimum reset
    bench.mix.ports = 4'b1111;
    bench.mix.idle = 0;
    bench.mix.two_beat = 70;
    reset_at_late_arrival();

    // contexts outstanding, then a minimum reset in mid-traffic
    bench.mix.pass = 100;
    bench.mix.pass_delay = 10;
    traffic(200);
    bench.mix.two_beat = 50;
    traffic(30);
    reset_around_keys();
    bench.mix.passes_on = 4'b1111;
    traffic(120);

    // stale second passes after a second reset
    bench.mix.passes_on = 4'b0000;
    traffic(60);
    reset_with_traffic(reset_cycles);
    traffic(100);
    bench.mix.passes_on = 4'b1111;
    traffic(150);

    // Every context of every stage is held, waiting or filled, at a minimum
    // reset. Each held second pass must then find its context free.
    bench.mix.two_beat = 85;
    fill_contexts();
    idle(SLOT_DELAY + 12);
    pass_free_before = bench.model.count_pass_free;
    bench.reset_left = reset_cycles;
    idle(reset_cycles);
    while (!bench.ready_again()) idle(1);
    bench.queue_after_reset();
    send_held_passes(1000);
    bench.require(bench.model.count_pass_free >= pass_free_before + STAGES * CONTEXTS,
                  "every held context freed by a reset");
    bench.mix.idle = 0;
    bench.mix.two_beat = 50;

    // random resets, some before ready has returned
    bench.mix.broken = 3;
    bench.mix.stray = 10;
    bench.mix.mismatch = 5;
    bench.mix.bad_pass = 5;
    for (int round = 0; round < 8; round++) begin
      bench.mix.idle = bench.rng.range(0, 40);
      bench.mix.config_rate = 30;
      traffic(bench.rng.range(40, 160));
      bench.reset_left = bench.rng.chance(70) ? reset_cycles : bench.rng.range(3, 6);
      traffic(bench.rng.range(1, 6));
      if (bench.rng.chance(40)) begin
        bench.reset_left = reset_cycles;
        traffic(bench.rng.range(1, 4));
      end
      resume_after_reset();
      traffic(8);
    end
    bench.mix.idle = 100;
    drain_config();
    traffic(60);
    idle(30);
    bench.require(bench.model.count_resets >= 10, "resets in mid-traffic");
    bench.require(bench.model.count_dropped > 0, "beats dropped in the first reset cycles");
    bench.require(bench.model.count_stray_continue > 0, "CONTINUE beats discarded after a reset");
    bench.require(bench.model.count_pass_free > 0, "stale second passes after a reset");
    bench.require(bench.model.count_pass_hit > 0, "second passes served after a reset");
  endtask

  // Review findings of the plan, each driven as its failing case.
  task automatic test_review();
    logic [15:0] tags [STAGES];
    int held_tag;
    int new_holder;
    int stray_before;
    int misses_before;
    start_with_profiles(reset_cycles);
    idle(30);

    // c: two-beat keys on an idle complex arrive in cycle 13, meet slot 17
    for (int stage = 0; stage < STAGES; stage++) begin
      bench.drive[stage] = bench.lookup_beat(stage, 2, 8 + stage);
      tags[stage] = bench.drive[stage].tag;
    end
    step();
    idle(40);
    for (int stage = 0; stage < STAGES; stage++)
      bench.require(bench.slot_of(tags[stage]).outcome == OUT_HIT &&
                    bench.slot_of(tags[stage]).arrival == bench.slot_of(tags[stage]).issue + 13,
                    "two-beat key on an idle complex");

    // R1: a two-beat key then a one-beat key of one stage on idle engines
    // want the same arrival, so the second starts a cycle later
    bench.drive[0] = bench.lookup_beat(0, 2, 8);
    tags[0] = bench.drive[0].tag;
    step();
    idle(1);
    bench.drive[0] = bench.lookup_beat(0, 1, 1);
    tags[1] = bench.drive[0].tag;
    step();
    idle(40);
    bench.require(bench.slot_of(tags[1]).outcome == OUT_HIT && bench.slot_of(tags[1]).delay == 1 &&
                  bench.slot_of(tags[0]).arrival + 1 == bench.slot_of(tags[1]).arrival, "arrival mask delaying a start");

    // R2: one-beat keys at peak, every result exact and in time
    bench.mix.ports = 4'b1111;
    bench.mix.idle = 0;
    bench.mix.two_beat = 0;
    bench.mix.mismatch = 0;
    misses_before = bench.model.count_late + bench.model.count_no_engine + bench.model.count_no_context;
    for (int profile = 0; profile < 8; profile++) bench.profile_two_beat[profile] = 0;
    traffic(200);
    idle(30);
    bench.require(bench.model.count_late + bench.model.count_no_engine + bench.model.count_no_context ==
                  misses_before, "one-beat keys at peak all in time");

    // R3, R4 and a: two-beat storms fill the queues, and with stage 0's
    // passes held back its lookups run out of grants
    bench.mix.two_beat = 85;
    bench.mix.passes_on = 4'b0000;
    bench.mix.pass = 100;
    bench.mix.pass_delay = 20;
    traffic(300);
    for (int guard = 0; guard < 2000 && bench.model.count_no_engine + bench.model.count_no_context == 0; guard++)
      traffic(1);
    bench.mix.passes_on = 4'b1111;
    bench.mix.two_beat = 60;
    traffic(200);
    bench.mix.idle = 100;
    traffic(60);
    bench.require(bench.model.count_room_two_beat > 0, "queue room refusing a two-beat key");
    bench.require(bench.model.count_room_two_beat_late > 0, "late two-beat key offered while queues hold beats");
    bench.require(bench.model.count_blocked > 0, "engine input blocked for a second beat");
    bench.require(bench.model.count_no_engine + bench.model.count_no_context > 0, "no grant, miss in its own slot");

    // R7: writes to profiles in use while their lookups wait in busy tiles
    bench.mix.idle = 0;
    bench.mix.two_beat = 85;
    bench.mix.config_rate = 50;
    for (int write = 0; write < 12; write++) begin
      int profile;
      profile = 8 + bench.rng.below(8);
      bench.queue_write(16'(profile * 16 + bench.rng.below(LANES)), bench.rng.next32());
      bench.queue_write(16'(profile * 16 + 8), bench.rng.next32());
    end
    traffic(250);
    bench.mix.idle = 100;
    drain_config();
    traffic(60);

    // R5: P waits in context 5 of stage 0, a reset, Q takes context 5 and
    // fills it; P's pass must miss, and Q's pass returns Q's result once
    bench.mix.passes_on = 4'b0000;
    bench.mix.idle = 0;
    held_tag = -1;
    for (int guard = 0; guard < 600 && held_tag < 0; guard++) begin
      traffic(1);
      held_tag = bench.late_index_tag(0, 5);
    end
    bench.mix.idle = 100;
    traffic(30);
    bench.pass_queue.delete();
    reset_with_traffic(2);
    drain_config();
    bench.mix.idle = 0;
    new_holder = -1;
    for (int guard = 0; guard < 600 && new_holder < 0; guard++) begin
      traffic(1);
      new_holder = bench.late_index_tag(0, 5);
    end
    bench.mix.idle = 100;
    traffic(40);
    bench.pass_queue.delete();
    bench.require(held_tag >= 0 && new_holder >= 0 && held_tag != new_holder,
                  "context 5 of stage 0 held before and after a reset");
    send_pass(0, 5, 16'(held_tag));
    bench.require(bench.slot_of(16'(held_tag)).outcome == OUT_PASS_OTHER_TAG, "stale pass refused");
    send_pass(0, 5, 16'(new_holder));
    bench.require(bench.slot_of(16'(new_holder)).outcome == OUT_PASS_HIT, "new holder served");
    send_pass(0, 5, 16'(new_holder));
    bench.require(bench.slot_of(16'(new_holder)).outcome == OUT_PASS_FREE, "new holder refused once served");

    // b and R6: after scan noise and a minimum reset, the CONTINUE of a key
    // whose first beat was refused is discarded, and nothing else comes out
    scan_noise(30);
    bench.reset_left = reset_cycles;
    idle(reset_cycles + 1);
    for (int stage = 0; stage < STAGES; stage++) bench.drive[stage] = bench.lookup_beat(stage, 2, 8 + stage);
    step();
    stray_before = bench.model.count_stray_continue;
    bench.continue_beats();
    step();
    bench.require(bench.model.count_stray_continue == stray_before + STAGES, "CONTINUE after a reset discarded");
    bench.queue_after_reset();
    drain_config();
    bench.mix.idle = 10;
    bench.mix.two_beat = 50;
    bench.mix.passes_on = 4'b1111;
    traffic(150);
    wind_down(60, 30);
  endtask

  // Four-state reset check: no control output may be unknown after reset.
  task automatic test_xcheck();
    bench.xcheck_from = 2;
    start_with_profiles(reset_cycles);
    bench.set_traffic(10, 50);
    bench.mix.pass = 100;
    bench.mix.pass_delay = 10;
    traffic(150);
    bench.mix.idle = 100;
    traffic(40);
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int stage = 0; stage < STAGES; stage++) drive_bus[stage] = '0;
    period_ns = 0.952;
    test = "workload";
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    reset_cycles = 2;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    bench = new(seed * 7919 + test.len());
    bench.model.trace = $test$plusargs("trace");
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);
    case (test)
      "workload": test_workload();
      "two_beat": test_two_beat();
      "mixed": test_mixed();
      "recirc": test_recirc();
      "config": test_config();
      "reset": test_reset();
      "review": test_review();
      "xcheck": test_xcheck();
      default: bench.require(0, $sformatf("a test named %s", test));
    endcase
    bench.finish_run();
  end

endmodule
