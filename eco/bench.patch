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
