--- a/rtl/hash_calendar.sv
+++ b/rtl/hash_calendar.sv
@@ -234,15 +234,24 @@
   end
 
   // CONTEXT ENTRIES
+  // A late result fills its context, and is written to the context bank, only if the context
+  // is waiting during the write cycle, arrival + 1. For a free or filled context it is dropped.
+  // The bank's enable looks the waiting bits up by the result index rather than gathering the
+  // contexts' own fill terms, so the late index meets one compact lookup.
   logic [CONTEXTS-1:0] fill;
+  logic [CONTEXTS-1:0] state_waiting;
+  logic                context_write;
 
   always_comb begin
     for (int c = 0; c < CONTEXTS; c++) begin
-      fill[c] = result_valid & result_late & (result_index == CTX_W'(c));
+      state_waiting[c] = context_state[c] == CONTEXT_WAITING;
+      fill[c] = result_valid & result_late & (result_index == CTX_W'(c)) & state_waiting[c];
       state_free[c] = context_state[c] == CONTEXT_FREE;
     end
   end
 
+  assign context_write = result_valid & result_late & state_waiting[result_index];
+
   for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
     logic             state_clk;
     logic             tag_clk;
@@ -332,7 +341,7 @@
     .read_enable  (pass),
     .read_address (entry_context),
     .read_data    (context_word[63:0]),
-    .write_enable (result_valid & result_late),
+    .write_enable (context_write),
     .write_address(result_index),
     .write_data   (write_word[63:0])
   );
@@ -342,7 +351,7 @@
     .read_enable  (pass),
     .read_address (entry_context),
     .read_data    (context_word[127:64]),
-    .write_enable (result_valid & result_late),
+    .write_enable (context_write),
     .write_address(result_index),
     .write_data   (write_word[127:64])
   );
@@ -352,7 +361,7 @@
     .read_enable  (pass),
     .read_address (entry_context),
     .read_data    (context_word[191:128]),
-    .write_enable (result_valid & result_late),
+    .write_enable (context_write),
     .write_address(result_index),
     .write_data   (write_word[191:128])
   );
