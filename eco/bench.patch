--- a/tb/calendar_rule.sv
+++ b/tb/calendar_rule.sv
@@ -2,27 +2,36 @@
 module calendar_rule
   import hash_pkg::*;
 (
-  input logic                    clk,
-  input logic                    rst_n,
-  input logic                    scan_en,
-  input logic [(1 << CTX_W)-1:0] fill,
-  input logic [(1 << CTX_W)-1:0] state_free
+  input logic                          clk,
+  input logic                          rst_n,
+  input logic                          scan_en,
+  input logic                          result_valid,
+  input logic                          result_late,
+  input logic [CTX_W-1:0]              result_index,
+  input logic [(1 << CTX_W)-1:0][1:0]  context_state
 );
   // The rule is checked out of reset and out of scan shift, once a reset of at least two cycles
   // has ended. A random start state or scan noise may hold any result, and in reset every
   // context's state register is loaded, so a fill there changes nothing.
   logic armed = 1'b0;
   logic low_before = 1'b0;
+  logic stray;
+
+  // The result is taken at the calendar's inputs, since the calendar drops a result for a
+  // context that is not waiting and leaves no trace of it.
+  assign stray = result_valid & result_late & (context_state[result_index] != 2'd1);
 
   always @(posedge clk) begin
     low_before <= !rst_n;
     if (!rst_n && low_before) begin
       armed <= 1'b1;
     end
-    if (rst_n && !scan_en && armed && |(fill & state_free)) begin
-      $error("CALENDAR RULE %m: a late result fills free contexts %h at %0t", fill & state_free, $realtime);
+    if (rst_n && !scan_en && armed && stray) begin
+      $error("CALENDAR RULE %m: a late result for context %0d, which is not waiting (state %0d), at %0t",
+             result_index, context_state[result_index], $realtime);
     end
   end
 endmodule
 
-bind hash_calendar calendar_rule u_calendar_rule (.clk, .rst_n, .scan_en, .fill, .state_free);
+bind hash_calendar calendar_rule u_calendar_rule (.clk, .rst_n, .scan_en, .result_valid, .result_late, .result_index,
+                                                  .context_state);
--- a/tb/hash_ref_pkg.sv
+++ b/tb/hash_ref_pkg.sv
@@ -26,6 +26,11 @@
   // cycle.
   localparam int AGE_WRITE_DELAY = 3;
 
+  // A reset from cycle R drops the responses from slot R + 3 on. The slot
+  // R + 2 response still comes, since the top's logic is first cleared at the
+  // end of that cycle.
+  localparam int RESET_DROP_DELAY = 3;
+
   // BEAT KINDS
   localparam logic [1:0] KIND_LOOKUP = 2'd0;
   localparam logic [1:0] KIND_SECOND_PASS = 2'd1;
@@ -385,11 +390,13 @@
       period_writes.delete();
     endfunction
 
+    // From an unknown state the slot R + 2 response is whatever the calendar
+    // held, so checks start with the first dropped slot.
     function void apply_reset();
-      if (check_from < 0) check_from = now + 2;
+      if (check_from < 0) check_from = now + RESET_DROP_DELAY;
       for (int stage = 0; stage < STAGES; stage++)
         for (int entry = 0; entry < RING; entry++)
-          if (ring[stage][entry].cycle >= now + 2) ring[stage][entry].cycle = -1;
+          if (ring[stage][entry].cycle >= now + RESET_DROP_DELAY) ring[stage][entry].cycle = -1;
       clear_state();
       for (int profile = 0; profile < PROFILES; profile++) begin
         profiles[profile].enable = '0;
--- a/tb/hash_tb.sv
+++ b/tb/hash_tb.sv
@@ -128,6 +128,11 @@
     logic [31:0] data;
   } config_write_t;
 
+  typedef struct {
+    int slot;
+    logic [15:0] tag;
+  } owed_t;
+
   // BENCH STATE AND CHECKS
   class hash_bench;
     hash_ref_model model;
@@ -150,6 +155,16 @@
     slot_t by_tag [logic [15:0]];
     late_grant_t newest_late;
 
+    // responses owed to accepted beats, kept apart from the model
+    bit track_responses;
+    owed_t owed [STAGES][$];
+    int owed_seen;
+    int owed_dropped;
+    int owed_after_reset;
+    int last_reset_start;
+    logic reset_before;
+    int ports_idle;
+
     // throughput window
     int window_from;
     int window_to;
@@ -172,6 +187,13 @@
       window_start_ns = 0.0;
       window_end_ns = 0.0;
       newest_late.cycle = -1;
+      track_responses = 0;
+      owed_seen = 0;
+      owed_dropped = 0;
+      owed_after_reset = 0;
+      last_reset_start = -1000;
+      reset_before = 1'b0;
+      ports_idle = 0;
       for (int stage = 0; stage < STAGES; stage++) begin
         drive[stage] = '0;
         tag_count[stage] = 0;
@@ -200,6 +222,7 @@
       model.rst_n = reset_level;
       model.step();
       check_outputs(got);
+      if (track_responses) check_owed(got, reset_level);
       observe(got);
       for (int stage = 0; stage < STAGES; stage++) drive[stage] = '0;
       cycle++;
@@ -246,6 +269,52 @@
       end
     endfunction
 
+    // Every accepted LOOKUP, SECOND_PASS and CONFIG beat is owed a response
+    // with its tag in its slot. A reset from cycle R drops those owed in slot
+    // R + 3 or later.
+    function void check_owed(port_out_t got [STAGES], logic reset_level);
+      if (reset_level !== 1'b1 && reset_before === 1'b1) begin
+        last_reset_start = cycle;
+        $display("reset from cycle %0d", cycle);
+      end
+      reset_before = reset_level;
+      if (!model.known) begin
+        for (int stage = 0; stage < STAGES; stage++) owed[stage].delete();
+        return;
+      end
+      for (int stage = 0; stage < STAGES; stage++) begin
+        owed_t response;
+        if (owed[stage].size() > 0 && owed[stage][0].slot == cycle) begin
+          response = owed[stage].pop_front();
+          owed_seen++;
+          if (cycle == last_reset_start + 2) owed_after_reset++;
+          if (got[stage].valid !== 1'b1 || got[stage].tag !== response.tag) begin
+            mismatches++;
+            $display("NO RESPONSE cycle %0d stage %0d to the beat with tag %h accepted in cycle %0d", cycle, stage,
+                     response.tag, cycle - SLOT_DELAY);
+            $display("  got valid %b tag %h", got[stage].valid, got[stage].tag);
+          end
+        end
+        if (got[stage].ready === 1'b1 && drive[stage].valid === 1'b1 && drive[stage].kind != KIND_CONTINUE) begin
+          response.slot = cycle + SLOT_DELAY;
+          response.tag = drive[stage].tag;
+          owed[stage].push_back(response);
+        end
+        if (reset_level !== 1'b1)
+          while (owed[stage].size() > 0 && owed[stage][$].slot >= cycle + RESET_DROP_DELAY) begin
+            void'(owed[stage].pop_back());
+            owed_dropped++;
+          end
+      end
+    endfunction
+
+    function int owed_left();
+      int count;
+      count = 0;
+      for (int stage = 0; stage < STAGES; stage++) count += owed[stage].size();
+      return count;
+    endfunction
+
     // Records what the model predicted, and queues the second passes that a
     // stage would send for its late results.
     function void observe(port_out_t got [STAGES]);
@@ -1129,6 +1198,60 @@
     bench.require(bench.model.count_pass_hit > 0, "second passes served after a reset");
   endtask
 
+  // Traffic that offers a beat on every port in every cycle.
+  task automatic busy_traffic(int cycles);
+    repeat (cycles) begin
+      bench.traffic_beats();
+      for (int stage = 0; stage < STAGES; stage++)
+        if (bench.drive[stage].valid !== 1'b1) bench.ports_idle++;
+      step();
+    end
+  endtask
+
+  // Resets of the minimum length and one cycle longer in mid-traffic, while
+  // every port offers one- and two-beat lookups, second passes and CONFIG
+  // beats in every cycle. Every fourth reset starts within three cycles of
+  // ready coming back.
+  task automatic test_reset_ready();
+    int rounds;
+    int resets_before;
+    start_with_profiles(reset_cycles);
+    bench.set_traffic(0, 40);
+    bench.mix.pass = 100;
+    bench.mix.pass_delay = 10;
+    bench.mix.broken = 3;
+    bench.mix.mismatch = 5;
+    bench.mix.config_rate = 60;
+    bench.mix.config_elsewhere = 5;
+    bench.track_responses = 1;
+    rounds = 24;
+    resets_before = bench.model.count_resets;
+    busy_traffic(60);
+    for (int round = 0; round < rounds; round++) begin
+      repeat (3) bench.queue_random_write();
+      busy_traffic(round % 4 == 0 ? bench.rng.range(0, 3) : bench.rng.range(16, 60));
+      bench.reset_left = reset_cycles + round % 2;
+      while (!bench.ready_again()) busy_traffic(1);
+      bench.queue_after_reset();
+    end
+    busy_traffic(40);
+    bench.mix.idle = 100;
+    drain_config();
+    traffic(SLOT_DELAY + 13);
+    idle(30);
+    $display("owed responses: %0d checked, %0d of them in slot R + 2, %0d dropped by a reset", bench.owed_seen,
+             bench.owed_after_reset, bench.owed_dropped);
+    bench.require(bench.ports_idle == 0, "a beat on every port in every cycle");
+    bench.require(bench.model.count_resets == resets_before + rounds, "every reset seen by the model");
+    bench.require(bench.owed_left() == 0, "every owed response checked");
+    bench.require(bench.owed_after_reset > 0, "responses in slot R + 2 of a reset");
+    bench.require(bench.owed_dropped > 0, "responses dropped by a reset");
+    bench.require(bench.model.count_dropped > 0, "beats accepted in the first reset cycles");
+    bench.require(bench.model.count_late > 0 && bench.model.count_two_beat_hit > 0, "late and two-beat lookups");
+    bench.require(bench.model.count_pass_hit > 0, "second passes served");
+    bench.require(bench.model.count_config > 0 && bench.model.count_config_refused > 0, "CONFIG beats");
+  endtask
+
   // Review findings of the plan, each driven as its failing case.
   task automatic test_review();
     logic [15:0] tags [STAGES];
@@ -1264,7 +1387,7 @@
 
   // Four-state reset check: no control output may be unknown after reset.
   task automatic test_xcheck();
-    bench.xcheck_from = 2;
+    bench.xcheck_from = 3;
     start_with_profiles(reset_cycles);
     bench.set_traffic(10, 50);
     bench.mix.pass = 100;
@@ -1298,6 +1421,10 @@
       "recirc": test_recirc();
       "config": test_config();
-      "reset": test_reset();
+      "reset": begin
+        test_reset();
+        test_reset_ready();
+      end
+      "reset_ready": test_reset_ready();
       "review": test_review();
       "xcheck": test_xcheck();
       default: bench.require(0, $sformatf("a test named %s", test));
--- a/tb/reset_ready.sv
+++ b/tb/reset_ready.sv
@@ -0,0 +1,45 @@
+// Checker of every port's ready against the reset registers, bound into the complex.
+module reset_ready
+  import hash_pkg::*;
+(
+  input logic              clk,
+  input logic              rst_n,
+  input logic              scan_en,
+  input logic              top_reset_n,     // u_reset's rst_q_n
+  input logic [TILES-1:0]  tile_reset_n,    // each tile's own register
+  input logic [STAGES-1:0] port_ready
+);
+  // Checked once a reset of at least two cycles has reached both reset registers, until the
+  // next scan shift, which leaves them and ready at any value.
+  logic armed = 1'b0;
+  logic low_before = 1'b0;
+  logic in_reset;
+
+  assign in_reset = !top_reset_n || !(&tile_reset_n);
+
+  always @(posedge clk) begin
+    low_before <= !rst_n;
+    if (scan_en) begin
+      armed <= 1'b0;
+    end else if (!rst_n && low_before) begin
+      armed <= 1'b1;
+    end
+    if (armed && !scan_en && in_reset && (|port_ready)) begin
+      $error("RESET READY %m: ready %b while a reset register is low (top %b, tiles %b), at %0t",
+             port_ready, top_reset_n, tile_reset_n, $realtime);
+    end
+    if (armed && !scan_en && !in_reset && !(&port_ready)) begin
+      $error("RESET READY %m: ready %b with every reset register high, at %0t", port_ready, $realtime);
+    end
+  end
+endmodule
+
+bind hash_complex reset_ready u_reset_ready (
+  .clk,
+  .rst_n,
+  .scan_en,
+  .top_reset_n (u_reset.rst_q_n),
+  .tile_reset_n({u_tile_7.rst_n_q, u_tile_6.rst_n_q, u_tile_5.rst_n_q, u_tile_4.rst_n_q,
+                 u_tile_3.rst_n_q, u_tile_2.rst_n_q, u_tile_1.rst_n_q, u_tile_0.rst_n_q}),
+  .port_ready
+);
