// Cycle-exact reference model of the hash-engine access complex.
package hash_ref_pkg;

  // SIZES
  localparam int LANES = 5;
  localparam int WIDTH = 32 * (LANES - 1);
  localparam int STAGES = 4;
  localparam int ENGINES = 8;
  localparam int CONTEXTS = 128;
  localparam int PROFILES = 16;
  localparam int SLOT_DELAY = 17;
  localparam int JUDGE_DELAY = 15;
  localparam int MASK_HORIZON = 31;
  localparam int MAX_DELAY = 3;
  localparam int QUEUE_DEPTH = 3;
  localparam int MAX_AGE = 6;
  localparam int RESET_AGE_PERIOD = 1024;
  localparam int MIN_AGE_PERIOD = 8;
  localparam int RING = 64;

  // Seed and size writes this close before a reset may or may not land, so
  // the model forgets them.
  localparam int CONFIG_RESET_WINDOW = 8;

  // A write to the age period takes effect this many cycles after its issue
  // cycle.
  localparam int AGE_WRITE_DELAY = 3;

  // BEAT KINDS
  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_SECOND_PASS = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_CONTINUE = 2'd3;

  // CONFIGURATION ADDRESSES
  localparam logic [3:0] FIELD_SIZES = 4'd8;
  localparam logic [3:0] FIELD_CONTROL = 4'd9;
  localparam logic [15:0] ADDRESS_AGE_PERIOD = 16'h0100;

  typedef struct packed {
    logic valid;
    logic [1:0] kind;
    logic last;
    logic [383:0] key;
    logic [3:0] profile;
    logic [15:0] tag;
  } beat_t;

  typedef struct packed {
    logic ready;
    logic valid;
    logic miss;
    logic [7:0] context_field;
    logic [15:0] tag;
    logic [WIDTH-1:0] data;
  } port_out_t;

  typedef struct packed {
    logic [LANES-1:0][31:0] seed;
    logic [15:0] ecmp_size;
    logic [15:0] lag_size;
    logic [LANES-1:0] enable;
    logic two_beat;
    logic [LANES-1:0] seed_known;
    logic sizes_known;
  } profile_t;

  typedef enum int {
    OUT_NONE,
    OUT_HIT,
    OUT_LATE,
    OUT_NO_ENGINE,
    OUT_NO_CONTEXT,
    OUT_KEY_ERROR,
    OUT_BROKEN,
    OUT_PASS_HIT,
    OUT_PASS_ERROR,
    OUT_PASS_WAITING,
    OUT_PASS_FREE,
    OUT_PASS_OTHER_TAG,
    OUT_CONFIG,
    OUT_CONFIG_REFUSED
  } outcome_e;

  typedef enum logic [1:0] {
    CONTEXT_FREE,
    CONTEXT_WAITING,
    CONTEXT_FILLED
  } context_state_e;

  // One predicted response with the facts behind it, for mismatch reports.
  typedef struct {
    int cycle;
    port_out_t out;
    outcome_e outcome;
    int issue;
    int engine;
    int delay;
    int arrival;
  } slot_t;

  typedef struct {
    int engine;
    int queued_from;
    int start;
  } lane_beat_t;

  typedef struct {
    int cycle;
    int stage;
    int index;
    logic [WIDTH-1:0] data;
    bit error;
    bit unknown;
  } fill_t;

  typedef struct {
    int judge;
    int issue;
    int stage;
    int index;
    logic [15:0] tag;
  } pass_t;

  typedef struct {
    int cycle;
    int stage;
    int index;
    logic [15:0] tag;
    int arrival;
  } late_grant_t;

  typedef struct {
    int cycle;
    int period;
  } period_write_t;

  // CRC LANES
  function automatic logic [31:0] lane_polynomial(int lane);
    case (lane)
      0: return 32'h04C11DB7;
      1: return 32'h1EDC6F41;
      2: return 32'h741B8CD7;
      3: return 32'h814141AB;
      4: return 32'h32583499;
      default: return 32'h000000AF;
    endcase
  endfunction

  function automatic logic [31:0] crc_beat(logic [31:0] crc, logic [383:0] beat, logic [31:0] polynomial);
    for (int position = 383; position >= 0; position--) begin
      logic feedback;
      feedback = crc[31] ^ beat[position];
      crc = {crc[30:0], 1'b0} ^ (feedback ? polynomial : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [15:0] member_index(logic [31:0] hash, logic [15:0] size);
    if (size == 16'd0) return 16'd0;
    return 16'(hash % {16'd0, size});
  endfunction

  function automatic logic [WIDTH-1:0] lookup_result(profile_t profile, logic [383:0] first_beat,
                                                      logic [383:0] second_beat, int beats);
    logic [31:0] hash [LANES];
    logic [WIDTH-1:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      hash[lane] = crc_beat(profile.seed[lane], first_beat, lane_polynomial(lane));
      if (beats == 2) hash[lane] = crc_beat(hash[lane], second_beat, lane_polynomial(lane));
      if (!profile.enable[lane]) hash[lane] = 32'd0;
    end
    result = '0;
    for (int lane = 0; lane < LANES - 2; lane++)
      result[lane*32 +: 32] = hash[lane];
    result[(LANES-2)*32 +: 16] = profile.enable[LANES-2] ? member_index(hash[LANES-2], profile.ecmp_size) : 16'd0;
    result[(LANES-2)*32+16 +: 16] = profile.enable[LANES-1] ? member_index(hash[LANES-1], profile.lag_size) : 16'd0;
    return result;
  endfunction

  function automatic bit result_known(profile_t profile);
    for (int lane = 0; lane < LANES; lane++)
      if (profile.enable[lane] && !profile.seed_known[lane]) return 0;
    if ((profile.enable[LANES-2] || profile.enable[LANES-1]) && !profile.sizes_known) return 0;
    return 1;
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that every simulator draws the same traffic from a seed.
  class hash_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E3779B97F4A7C15 ^ {32'd0, seed};
      if (state == 64'd0) state = 64'd1;
      void'(next32());
    endfunction

    function logic [31:0] next32();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545F4914F6CDD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      return int'(next32() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [383:0] beat();
      logic [383:0] value;
      for (int word = 0; word < 12; word++) value[word*32 +: 32] = next32();
      return value;
    endfunction
  endclass

  class hash_request;
    int port;
    int issue;
    int beats;
    bit broken;
    logic [383:0] first_beat;
    logic [383:0] second_beat;
    profile_t profile;
    logic [15:0] tag;
  endclass

  // MODEL
  // step() takes one cycle's inputs and rst_n and gives that cycle's expected
  // outputs in out[]; known is low until a reset has cleared the complex.
  class hash_ref_model;
    beat_t beat [STAGES];
    logic rst_n;
    port_out_t out [STAGES];
    slot_t slot [STAGES];
    bit known;
    int now;
    bit trace;
    string faults [$];
    late_grant_t late_grants [$];

    // statistics
    int count_accepted;
    int count_dropped;
    int count_hit;
    int count_late;
    int count_no_engine;
    int count_no_context;
    int count_key_error;
    int count_broken;
    int count_stray_continue;
    int count_delayed;
    int count_mask_conflict;
    int count_blocked;
    int count_room_one_beat;
    int count_room_two_beat;
    int count_room_two_beat_late;
    int count_fill;
    int count_fill_dropped;
    int count_pass_hit;
    int count_pass_error;
    int count_pass_waiting;
    int count_pass_free;
    int count_pass_other_tag;
    int count_aged_out;
    int count_ticks;
    int count_config;
    int count_config_refused;
    int count_config_ignored;
    int count_resets;
    int count_two_beat_hit;
    int count_context_full_cycles;
    int peak_contexts [STAGES];
    int queue_full_seen [ENGINES];

    // reset and ready
    int check_from;
    logic rst_previous;
    logic rst_before_previous;
    bit ready_previous;
    int rotation_base;

    // ports
    hash_request open_key [STAGES];
    hash_request lookup_now [STAGES];
    hash_request lookup_last [STAGES];
    slot_t ring [STAGES][RING];

    // engines and arrival masks
    int free_at [ENGINES];
    bit two_beat_last [ENGINES];
    lane_beat_t lane_beats [$];
    int mask_cycle [STAGES][RING];

    // contexts
    context_state_e context_state [STAGES][CONTEXTS];
    logic [15:0] context_tag [STAGES][CONTEXTS];
    int context_age [STAGES][CONTEXTS];
    logic [WIDTH-1:0] context_data [STAGES][CONTEXTS];
    bit context_error [STAGES][CONTEXTS];
    bit context_unknown [STAGES][CONTEXTS];
    bit context_available [STAGES][CONTEXTS];
    int take_index [STAGES];
    logic [15:0] take_tag [STAGES];
    fill_t fills [$];
    pass_t passes [$];
    int pass_frees [$];

    // configuration
    profile_t profiles [PROFILES];
    int seed_written [PROFILES][LANES];
    int sizes_written [PROFILES];
    int age_period;
    int age_count;
    bit tick_next;
    period_write_t period_writes [$];
    bit config_pending;
    logic [15:0] config_address;
    logic [31:0] config_data;

    function new();
      now = 0;
      check_from = -1;
      rst_previous = 1'b0;
      rst_before_previous = 1'b0;
      ready_previous = 1'b0;
      rotation_base = 0;
      trace = 0;
      for (int stage = 0; stage < STAGES; stage++) begin
        beat[stage] = '0;
        out[stage] = '0;
        peak_contexts[stage] = 0;
        for (int entry = 0; entry < RING; entry++) ring[stage][entry].cycle = -1;
      end
      for (int profile = 0; profile < PROFILES; profile++) begin
        profiles[profile] = '0;
        sizes_written[profile] = -1000;
        for (int lane = 0; lane < LANES; lane++) seed_written[profile][lane] = -1000;
      end
      for (int engine = 0; engine < ENGINES; engine++) queue_full_seen[engine] = 0;
      clear_state();
    endfunction

    function void fault(string text);
      faults.push_back($sformatf("cycle %0d: %s", now, text));
    endfunction

    // STATE CLEARED BY RESET
    function void clear_state();
      for (int stage = 0; stage < STAGES; stage++) begin
        open_key[stage] = null;
        lookup_now[stage] = null;
        lookup_last[stage] = null;
        take_index[stage] = -1;
        for (int entry = 0; entry < RING; entry++) mask_cycle[stage][entry] = -1;
        for (int index = 0; index < CONTEXTS; index++) begin
          context_state[stage][index] = CONTEXT_FREE;
          context_age[stage][index] = 0;
          context_available[stage][index] = 1;
        end
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        free_at[engine] = 0;
        two_beat_last[engine] = 0;
      end
      lane_beats.delete();
      fills.delete();
      passes.delete();
      pass_frees.delete();
      late_grants.delete();
      config_pending = 0;
      age_period = RESET_AGE_PERIOD;
      age_count = 0;
      tick_next = 0;
      period_writes.delete();
    endfunction

    function void apply_reset();
      if (check_from < 0) check_from = now + 2;
      for (int stage = 0; stage < STAGES; stage++)
        for (int entry = 0; entry < RING; entry++)
          if (ring[stage][entry].cycle >= now + 2) ring[stage][entry].cycle = -1;
      clear_state();
      for (int profile = 0; profile < PROFILES; profile++) begin
        profiles[profile].enable = '0;
        profiles[profile].two_beat = 1'b0;
        for (int lane = 0; lane < LANES; lane++)
          if (seed_written[profile][lane] >= now - CONFIG_RESET_WINDOW) profiles[profile].seed_known[lane] = 1'b0;
        if (sizes_written[profile] >= now - CONFIG_RESET_WINDOW) profiles[profile].sizes_known = 1'b0;
      end
    endfunction

    // Leaves the complex to an unknown state, as scan shifting does: nothing
    // is predicted until the next reset, and no seed or size is known.
    function void forget();
      check_from = -1;
      for (int profile = 0; profile < PROFILES; profile++) begin
        profiles[profile].seed_known = '0;
        profiles[profile].sizes_known = 1'b0;
      end
    endfunction

    // RESPONSE SLOTS
    function slot_t slot_at(int stage, int cycle);
      slot_t empty;
      if (ring[stage][cycle % RING].cycle == cycle) return ring[stage][cycle % RING];
      empty.cycle = cycle;
      empty.out = '0;
      empty.outcome = OUT_NONE;
      empty.issue = -1;
      empty.engine = -1;
      empty.delay = 0;
      empty.arrival = 0;
      return empty;
    endfunction

    function void set_slot(int stage, int issue, outcome_e outcome, logic miss, logic [7:0] context_field,
                           logic [15:0] tag, logic [WIDTH-1:0] data, int engine, int delay, int arrival);
      int cycle;
      cycle = issue + SLOT_DELAY;
      if (ring[stage][cycle % RING].cycle == cycle)
        fault($sformatf("two responses for stage %0d in slot %0d", stage, cycle));
      ring[stage][cycle % RING].cycle = cycle;
      ring[stage][cycle % RING].out = '0;
      ring[stage][cycle % RING].out.valid = 1'b1;
      ring[stage][cycle % RING].out.miss = miss;
      ring[stage][cycle % RING].out.context_field = context_field;
      ring[stage][cycle % RING].out.tag = tag;
      ring[stage][cycle % RING].out.data = miss ? '0 : data;
      ring[stage][cycle % RING].outcome = outcome;
      ring[stage][cycle % RING].issue = issue;
      ring[stage][cycle % RING].engine = engine;
      ring[stage][cycle % RING].delay = delay;
      ring[stage][cycle % RING].arrival = arrival;
    endfunction

    // Outputs of the next cycle to be stepped; step() gives the same.
    function port_out_t predict(int stage);
      port_out_t value;
      value = slot_at(stage, now).out;
      value.ready = rst_before_previous;
      return value;
    endfunction

    // ONE CYCLE
    function void step();
      bit ready_now;
      ready_now = rst_before_previous;
      known = check_from >= 0 && now >= check_from;
      for (int stage = 0; stage < STAGES; stage++) begin
        slot[stage] = slot_at(stage, now);
        out[stage] = predict(stage);
      end
      if (check_from >= 0) begin
        if (ready_now && !ready_previous) rotation_base = now;
        accept(ready_now);
        reserve();
        judge();
        update_contexts(ready_now);
        configure();
        check_queues();
      end
      if (rst_n !== 1'b1) begin
        if (rst_previous === 1'b1 || check_from < 0) count_resets++;
        apply_reset();
      end
      ready_previous = ready_now;
      rst_before_previous = rst_previous;
      rst_previous = rst_n;
      now++;
    endfunction

    // ACCEPTED BEATS
    function void accept(bit ready_now);
      for (int stage = 0; stage < STAGES; stage++) begin
        hash_request prior;
        bit accepted;
        prior = open_key[stage];
        open_key[stage] = null;
        accepted = beat[stage].valid === 1'b1 && ready_now;
        if (accepted && rst_n !== 1'b1) begin
          count_dropped++;
          continue;
        end
        if (accepted && beat[stage].kind == KIND_CONTINUE && prior != null) begin
          prior.second_beat = beat[stage].key;
          continue;
        end
        if (prior != null) begin
          prior.broken = 1;
          count_broken++;
        end
        if (!accepted) continue;
        count_accepted++;
        case (beat[stage].kind)
          KIND_LOOKUP: begin
            hash_request request;
            request = new();
            request.port = stage;
            request.issue = now;
            request.beats = beat[stage].last ? 1 : 2;
            request.broken = 0;
            request.first_beat = beat[stage].key;
            request.second_beat = '0;
            request.profile = profiles[beat[stage].profile];
            request.tag = beat[stage].tag;
            lookup_now[stage] = request;
            if (!beat[stage].last) open_key[stage] = request;
          end
          KIND_SECOND_PASS: begin
            pass_t pass;
            pass.judge = now + JUDGE_DELAY;
            pass.issue = now;
            pass.stage = stage;
            pass.index = int'(beat[stage].key[6:0]);
            pass.tag = beat[stage].tag;
            passes.push_back(pass);
          end
          KIND_CONFIG: begin
            if (stage == 0) begin
              config_pending = 1;
              config_address = beat[stage].key[15:0];
              config_data = beat[stage].key[63:32];
              count_config++;
              set_slot(stage, now, OUT_CONFIG, 1'b0, 8'd0, beat[stage].tag, '0, -1, 0, 0);
            end else begin
              count_config_refused++;
              set_slot(stage, now, OUT_CONFIG_REFUSED, 1'b1, 8'd0, beat[stage].tag, '0, -1, 0, 0);
            end
          end
          default: count_stray_continue++;
        endcase
      end
    endfunction

    // RESERVATION
    function bit mask_reserved(int stage, int cycle);
      return mask_cycle[stage][cycle % RING] == cycle;
    endfunction

    function void reserve();
      bit taken [ENGINES];
      bit two_beat_now [ENGINES];
      int first_port;
      while (lane_beats.size() > 0 && lane_beats[0].start + 1 < now) void'(lane_beats.pop_front());
      for (int engine = 0; engine < ENGINES; engine++) begin
        taken[engine] = 0;
        two_beat_now[engine] = 0;
      end
      first_port = (((now - 1 - rotation_base) % STAGES) + STAGES) % STAGES;
      for (int turn = 0; turn < STAGES; turn++) begin
        int stage;
        stage = (first_port + turn) % STAGES;
        if (lookup_last[stage] != null) grant(lookup_last[stage], taken, two_beat_now);
      end
      for (int engine = 0; engine < ENGINES; engine++) two_beat_last[engine] = two_beat_now[engine];
      for (int stage = 0; stage < STAGES; stage++) begin
        lookup_last[stage] = lookup_now[stage];
        lookup_now[stage] = null;
      end
    endfunction

    function void grant(hash_request request, ref bit taken [ENGINES], ref bit two_beat_now [ENGINES]);
      int g;
      int beats;
      int stage;
      int best_engine;
      int best_arrival;
      int best_start;
      int best_delay;
      bit room_excluded;
      bit error;
      logic [WIDTH-1:0] data;
      bit data_known;
      g = now;
      beats = request.beats;
      stage = request.port;
      best_engine = -1;
      best_arrival = 0;
      best_start = 0;
      best_delay = 0;
      room_excluded = 0;

      // eligible engines and their earliest arrival
      for (int engine = 0; engine < ENGINES; engine++) begin
        int waiting_from_3;
        int waiting_from_4;
        int base;
        int found_delay;
        int found_arrival;
        if (two_beat_last[engine]) begin
          count_blocked++;
          continue;
        end
        if (taken[engine]) continue;
        waiting_from_3 = 0;
        waiting_from_4 = 0;
        foreach (lane_beats[entry]) begin
          if (lane_beats[entry].engine != engine) continue;
          if (lane_beats[entry].start >= g + 3) waiting_from_3++;
          if (lane_beats[entry].start >= g + 4) waiting_from_4++;
        end
        if (beats == 1 && waiting_from_3 > QUEUE_DEPTH - 1) begin
          count_room_one_beat++;
          room_excluded = 1;
          continue;
        end
        if (beats == 2 && waiting_from_4 > QUEUE_DEPTH - 2) begin
          count_room_two_beat++;
          room_excluded = 1;
          continue;
        end
        base = free_at[engine] > g + 4 ? free_at[engine] : g + 4;
        found_delay = -1;
        found_arrival = 0;
        for (int delay = 0; delay <= MAX_DELAY; delay++) begin
          int arrival;
          arrival = base + delay + 2 * beats + 4;
          if (arrival > g + MASK_HORIZON) break;
          if (!mask_reserved(stage, arrival)) begin
            found_delay = delay;
            found_arrival = arrival;
            break;
          end
        end
        if (found_delay < 0) begin
          count_mask_conflict++;
          continue;
        end
        if (best_engine < 0 || found_arrival < best_arrival) begin
          best_engine = engine;
          best_arrival = found_arrival;
          best_start = base + found_delay;
          best_delay = found_delay;
        end
      end

      error = (beats == 2) != request.profile.two_beat;
      data = '0;
      data_known = !request.broken && !error && result_known(request.profile);
      if (data_known) data = lookup_result(request.profile, request.first_beat, request.second_beat, beats);

      if (best_engine < 0) begin
        count_no_engine++;
        set_slot(stage, request.issue, OUT_NO_ENGINE, 1'b1, 8'd0, request.tag, '0, -1, 0, 0);
        if (trace) $display("[model] %0d stage %0d tag %h no engine", g, stage, request.tag);
        return;
      end

      if (best_arrival <= g + 12) begin
        take_engine(stage, best_engine, best_start, best_arrival, beats, taken, two_beat_now);
        if (best_delay > 0) count_delayed++;
        if (request.broken) begin
          set_slot(stage, request.issue, OUT_BROKEN, 1'b1, 8'd0, request.tag, '0, best_engine, best_delay,
                   best_arrival);
        end else if (error) begin
          count_key_error++;
          set_slot(stage, request.issue, OUT_KEY_ERROR, 1'b1, 8'd0, request.tag, '0, best_engine, best_delay,
                   best_arrival);
        end else begin
          if (!data_known) fault($sformatf("stage %0d tag %h uses a profile field never written", stage, request.tag));
          count_hit++;
          if (beats == 2) count_two_beat_hit++;
          set_slot(stage, request.issue, OUT_HIT, 1'b0, 8'd0, request.tag, data, best_engine, best_delay, best_arrival);
        end
        if (trace) $display("[model] %0d stage %0d tag %h engine %0d delay %0d arrival %0d in time%s%s", g, stage,
                            request.tag, best_engine, best_delay, best_arrival, error ? " key error" : "",
                            request.broken ? " broken" : "");
        return;
      end

      if (room_excluded && beats == 2) count_room_two_beat_late++;
      begin
        int index;
        fill_t fill;
        late_grant_t record;
        index = -1;
        for (int candidate = 0; candidate < CONTEXTS; candidate++)
          if (context_available[stage][candidate]) begin
            index = candidate;
            break;
          end
        if (index < 0) begin
          count_no_context++;
          set_slot(stage, request.issue, OUT_NO_CONTEXT, 1'b1, 8'd0, request.tag, '0, -1, 0, 0);
          if (trace) $display("[model] %0d stage %0d tag %h no context", g, stage, request.tag);
          return;
        end
        take_engine(stage, best_engine, best_start, best_arrival, beats, taken, two_beat_now);
        if (best_delay > 0) count_delayed++;
        count_late++;
        take_index[stage] = index;
        take_tag[stage] = request.tag;
        context_available[stage][index] = 0;
        fill.cycle = best_arrival + 1;
        fill.stage = stage;
        fill.index = index;
        fill.data = data;
        fill.error = error;
        fill.unknown = request.broken || (!error && !data_known);
        fills.push_back(fill);
        if (request.broken) begin
          set_slot(stage, request.issue, OUT_BROKEN, 1'b1, 8'd0, request.tag, '0, best_engine, best_delay,
                   best_arrival);
        end else begin
          set_slot(stage, request.issue, OUT_LATE, 1'b1, {1'b1, 7'(index)}, request.tag, '0, best_engine, best_delay,
                   best_arrival);
          record.cycle = g;
          record.stage = stage;
          record.index = index;
          record.tag = request.tag;
          record.arrival = best_arrival;
          late_grants.push_back(record);
        end
        if (trace)
          $display("[model] %0d stage %0d tag %h engine %0d delay %0d arrival %0d late context %0d beats %0d%s%s", g,
                   stage, request.tag, best_engine, best_delay, best_arrival, index, beats, error ? " key error" : "",
                   request.broken ? " broken" : "");
      end
    endfunction

    function void take_engine(int stage, int engine, int start, int arrival, int beats, ref bit taken [ENGINES],
                              ref bit two_beat_now [ENGINES]);
      lane_beat_t entry;
      if (mask_reserved(stage, arrival)) fault($sformatf("arrival %0d of stage %0d reserved twice", arrival, stage));
      mask_cycle[stage][arrival % RING] = arrival;
      free_at[engine] = start + 2 * beats;
      taken[engine] = 1;
      if (beats == 2) two_beat_now[engine] = 1;
      entry.engine = engine;
      entry.queued_from = now + 4;
      entry.start = start;
      insert_beat(entry);
      if (beats == 2) begin
        entry.queued_from = now + 5;
        entry.start = start + 2;
        insert_beat(entry);
      end
    endfunction

    // Beats are kept in order of start so that pruning stays at the front.
    function void insert_beat(lane_beat_t entry);
      int position;
      position = lane_beats.size();
      while (position > 0 && lane_beats[position-1].start > entry.start) position--;
      lane_beats.insert(position, entry);
    endfunction

    // Queue occupancy as the tile sees it, never more than three beats.
    function void check_queues();
      int occupancy [ENGINES];
      for (int engine = 0; engine < ENGINES; engine++) occupancy[engine] = 0;
      foreach (lane_beats[entry])
        if (lane_beats[entry].queued_from <= now && now <= lane_beats[entry].start + 1)
          occupancy[lane_beats[entry].engine]++;
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (occupancy[engine] > QUEUE_DEPTH) fault($sformatf("engine %0d holds %0d beats", engine, occupancy[engine]));
        if (occupancy[engine] == QUEUE_DEPTH) queue_full_seen[engine]++;
      end
    endfunction

    // SECOND PASSES
    function void judge();
      int position;
      position = 0;
      while (position < passes.size()) begin
        pass_t pass;
        int stage;
        int index;
        pass = passes[position];
        if (pass.judge != now) begin
          position++;
          continue;
        end
        passes.delete(position);
        stage = pass.stage;
        index = pass.index;
        if (context_state[stage][index] == CONTEXT_FILLED && context_tag[stage][index] == pass.tag) begin
          pass_frees.push_back(stage * CONTEXTS + index);
          if (context_error[stage][index]) begin
            count_pass_error++;
            set_slot(stage, pass.issue, OUT_PASS_ERROR, 1'b1, 8'd0, pass.tag, '0, -1, 0, 0);
          end else begin
            if (context_unknown[stage][index])
              fault($sformatf("second pass of stage %0d tag %h reads a result the model cannot know", stage, pass.tag));
            count_pass_hit++;
            set_slot(stage, pass.issue, OUT_PASS_HIT, 1'b0, 8'd0, pass.tag, context_data[stage][index], -1, 0, 0);
          end
        end else if (context_state[stage][index] == CONTEXT_WAITING && context_tag[stage][index] == pass.tag) begin
          count_pass_waiting++;
          set_slot(stage, pass.issue, OUT_PASS_WAITING, 1'b1, {1'b1, 7'(index)}, pass.tag, '0, -1, 0, 0);
        end else if (context_state[stage][index] == CONTEXT_FREE) begin
          count_pass_free++;
          set_slot(stage, pass.issue, OUT_PASS_FREE, 1'b1, 8'd0, pass.tag, '0, -1, 0, 0);
        end else begin
          count_pass_other_tag++;
          set_slot(stage, pass.issue, OUT_PASS_OTHER_TAG, 1'b1, 8'd0, pass.tag, '0, -1, 0, 0);
        end
        if (trace) $display("[model] %0d stage %0d pass context %0d tag %h state %s", now, stage, index, pass.tag,
                            context_state[stage][index].name());
      end
    endfunction

    // CONTEXT STATE AT THE END OF THE CYCLE
    function void update_contexts(bit ready_now);
      bit tick;
      context_state_e during [STAGES][CONTEXTS];
      // The count starts at 0 in the first cycle of ready. In the cycle where
      // it has reached the period less one it ends, and the tick follows in
      // the next cycle with the count at 0 again.
      tick = 0;
      while (period_writes.size() > 0 && period_writes[0].cycle <= now) age_period = period_writes.pop_front().period;
      if (rst_n !== 1'b1 || !ready_now) begin
        age_count = 0;
        tick_next = 0;
      end else begin
        tick = tick_next;
        tick_next = age_count >= age_period - 1;
        age_count = tick_next ? 0 : age_count + 1;
      end
      if (tick) count_ticks++;
      if (tick && trace) $display("[model] %0d age tick", now);

      for (int stage = 0; stage < STAGES; stage++) begin
        int in_use;
        in_use = 0;
        for (int index = 0; index < CONTEXTS; index++) begin
          during[stage][index] = context_state[stage][index];
          context_available[stage][index] = during[stage][index] == CONTEXT_FREE && take_index[stage] != index;
          if (during[stage][index] != CONTEXT_FREE) in_use++;
        end
        if (in_use > peak_contexts[stage]) peak_contexts[stage] = in_use;
        if (in_use == CONTEXTS) count_context_full_cycles++;
      end

      // ages
      if (tick)
        for (int stage = 0; stage < STAGES; stage++)
          for (int index = 0; index < CONTEXTS; index++)
            if (during[stage][index] != CONTEXT_FREE) begin
              if (context_age[stage][index] == MAX_AGE) begin
                context_state[stage][index] = CONTEXT_FREE;
                count_aged_out++;
                if (trace) $display("[model] %0d stage %0d context %0d aged out", now, stage, index);
              end else begin
                context_age[stage][index]++;
              end
            end

      // late results written to the context bank
      begin
        int position;
        position = 0;
        while (position < fills.size()) begin
          fill_t fill;
          fill = fills[position];
          if (fill.cycle != now) begin
            position++;
            continue;
          end
          fills.delete(position);
          if (during[fill.stage][fill.index] == CONTEXT_WAITING &&
              context_state[fill.stage][fill.index] == CONTEXT_WAITING) begin
            context_state[fill.stage][fill.index] = CONTEXT_FILLED;
            context_data[fill.stage][fill.index] = fill.data;
            context_error[fill.stage][fill.index] = fill.error;
            context_unknown[fill.stage][fill.index] = fill.unknown;
            count_fill++;
          end else begin
            count_fill_dropped++;
          end
        end
      end

      // served second passes
      foreach (pass_frees[entry])
        context_state[pass_frees[entry] / CONTEXTS][pass_frees[entry] % CONTEXTS] = CONTEXT_FREE;
      pass_frees.delete();

      // late grants of this cycle
      for (int stage = 0; stage < STAGES; stage++) begin
        if (take_index[stage] >= 0) begin
          if (during[stage][take_index[stage]] != CONTEXT_FREE) fault($sformatf("context %0d of stage %0d taken twice",
                                                                                take_index[stage], stage));
          context_state[stage][take_index[stage]] = CONTEXT_WAITING;
          context_tag[stage][take_index[stage]] = take_tag[stage];
          context_age[stage][take_index[stage]] = 0;
          context_error[stage][take_index[stage]] = 0;
          context_unknown[stage][take_index[stage]] = 0;
        end
        take_index[stage] = -1;
      end
    endfunction

    // CONFIGURATION WRITE
    function void configure();
      int profile;
      int field;
      if (!config_pending) return;
      config_pending = 0;
      profile = int'(config_address[7:4]);
      field = int'(config_address[3:0]);
      if (config_address == ADDRESS_AGE_PERIOD) begin
        period_write_t write;
        write.cycle = now + AGE_WRITE_DELAY;
        write.period = int'(config_data[15:0]) < MIN_AGE_PERIOD ? MIN_AGE_PERIOD : int'(config_data[15:0]);
        period_writes.push_back(write);
        if (trace) $display("[model] %0d age period %0d from cycle %0d", now, write.period, write.cycle);
      end else if (config_address[15:8] != 8'd0) begin
        count_config_ignored++;
      end else if (field < LANES) begin
        profiles[profile].seed[field] = config_data;
        profiles[profile].seed_known[field] = 1'b1;
        seed_written[profile][field] = now;
      end else if (config_address[3:0] == FIELD_SIZES) begin
        profiles[profile].ecmp_size = config_data[15:0];
        profiles[profile].lag_size = config_data[31:16];
        profiles[profile].sizes_known = 1'b1;
        sizes_written[profile] = now;
      end else if (config_address[3:0] == FIELD_CONTROL) begin
        profiles[profile].enable = config_data[LANES-1:0];
        profiles[profile].two_beat = config_data[8];
      end else begin
        count_config_ignored++;
      end
    endfunction

    // The context that a late grant of the next cycle would take.
    function int first_available(int stage);
      for (int index = 0; index < CONTEXTS; index++)
        if (context_available[stage][index]) return index;
      return 0;
    endfunction

    function int contexts_in_use(int stage);
      int count;
      count = 0;
      for (int index = 0; index < CONTEXTS; index++)
        if (context_state[stage][index] != CONTEXT_FREE) count++;
      return count;
    endfunction

    function string summary();
      string text;
      text = $sformatf("accepted %0d hit %0d late %0d no-engine %0d no-context %0d key-error %0d broken %0d",
                       count_accepted, count_hit, count_late, count_no_engine, count_no_context, count_key_error,
                       count_broken);
      text = {text, $sformatf(" stray %0d delayed %0d blocked %0d room %0d/%0d/%0d", count_stray_continue,
                              count_delayed, count_blocked, count_room_one_beat, count_room_two_beat,
                              count_room_two_beat_late)};
      text = {text, $sformatf(" pass hit %0d error %0d waiting %0d free %0d other %0d", count_pass_hit,
                              count_pass_error, count_pass_waiting, count_pass_free, count_pass_other_tag)};
      text = {text, $sformatf(" fill %0d dropped %0d aged %0d ticks %0d config %0d refused %0d ignored %0d resets %0d",
                              count_fill, count_fill_dropped, count_aged_out, count_ticks, count_config,
                              count_config_refused, count_config_ignored, count_resets)};
      return text;
    endfunction
  endclass

endpackage
