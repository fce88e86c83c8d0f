--- a/rtl/hash_complex.sv
+++ b/rtl/hash_complex.sv
@@ -60,12 +60,14 @@
   localparam int RESULT_W = 32 * (LANES - 1);
 
   // RESET
+  logic rst_first_n;
   logic rst_q_n;
   logic issue_enable;
 
   hash_reset u_reset (
     .clk         (clk),
     .rst_n       (rst_n),
+    .rst_first_n (rst_first_n),
     .rst_q_n     (rst_q_n),
     .issue_enable(issue_enable)
   );
@@ -89,7 +91,7 @@
 
   hash_port u_port_0 (
     .clk         (clk),
-    .rst_n       (rst_q_n),
+    .rst_n       (rst_first_n),
     .scan_en     (scan_en),
     .req_valid   (s0_req_valid),
     .req_key     (s0_req_key),
@@ -103,7 +105,7 @@
 
   hash_port u_port_1 (
     .clk         (clk),
-    .rst_n       (rst_q_n),
+    .rst_n       (rst_first_n),
     .scan_en     (scan_en),
     .req_valid   (s1_req_valid),
     .req_key     (s1_req_key),
@@ -117,7 +119,7 @@
 
   hash_port u_port_2 (
     .clk         (clk),
-    .rst_n       (rst_q_n),
+    .rst_n       (rst_first_n),
     .scan_en     (scan_en),
     .req_valid   (s2_req_valid),
     .req_key     (s2_req_key),
@@ -131,7 +133,7 @@
 
   hash_port u_port_3 (
     .clk         (clk),
-    .rst_n       (rst_q_n),
+    .rst_n       (rst_first_n),
     .scan_en     (scan_en),
     .req_valid   (s3_req_valid),
     .req_key     (s3_req_key),
@@ -244,7 +246,7 @@
   // ENGINE TILES
   hash_tile u_tile_0 (
     .clk        (clk),
-    .rst_n      (rst_q_n),
+    .rst_n      (rst_first_n),
     .scan_en    (scan_en),
     .scan_in    (scan_in[3:0]),
     .scan_out   (scan_out[3:0]),
@@ -266,7 +268,7 @@
 
   hash_tile u_tile_1 (
     .clk        (clk),
-    .rst_n      (rst_q_n),
+    .rst_n      (rst_first_n),
     .scan_en    (scan_en),
     .scan_in    (scan_in[7:4]),
     .scan_out   (scan_out[7:4]),
@@ -288,7 +290,7 @@
 
   hash_tile u_tile_2 (
     .clk        (clk),
-    .rst_n      (rst_q_n),
+    .rst_n      (rst_first_n),
     .scan_en    (scan_en),
     .scan_in    (scan_in[11:8]),
     .scan_out   (scan_out[11:8]),
@@ -310,7 +312,7 @@
 
   hash_tile u_tile_3 (
     .clk        (clk),
-    .rst_n      (rst_q_n),
+    .rst_n      (rst_first_n),
     .scan_en    (scan_en),
     .scan_in    (scan_in[15:12]),
     .scan_out   (scan_out[15:12]),
@@ -332,7 +334,7 @@
 
   hash_tile u_tile_4 (
     .clk        (clk),
-    .rst_n      (rst_q_n),
+    .rst_n      (rst_first_n),
     .scan_en    (scan_en),
     .scan_in    (scan_in[19:16]),
     .scan_out   (scan_out[19:16]),
@@ -354,7 +356,7 @@
 
   hash_tile u_tile_5 (
     .clk        (clk),
-    .rst_n      (rst_q_n),
+    .rst_n      (rst_first_n),
     .scan_en    (scan_en),
     .scan_in    (scan_in[23:20]),
     .scan_out   (scan_out[23:20]),
@@ -376,7 +378,7 @@
 
   hash_tile u_tile_6 (
     .clk        (clk),
-    .rst_n      (rst_q_n),
+    .rst_n      (rst_first_n),
     .scan_en    (scan_en),
     .scan_in    (scan_in[27:24]),
     .scan_out   (scan_out[27:24]),
@@ -398,7 +400,7 @@
 
   hash_tile u_tile_7 (
     .clk        (clk),
-    .rst_n      (rst_q_n),
+    .rst_n      (rst_first_n),
     .scan_en    (scan_en),
     .scan_in    (scan_in[31:28]),
     .scan_out   (scan_out[31:28]),
--- a/rtl/hash_port.sv
+++ b/rtl/hash_port.sv
@@ -24,7 +24,7 @@
   logic [TAG_W-1:0]     tag_q;
 
   // READY
-  // Ready follows the top's reset register by one cycle, so it is low exactly while
+  // Ready follows the first reset register by one cycle, so it is low exactly while
   // the logic behind the port is in reset.
   always_ff @(posedge clk) begin
     req_ready <= rst_n;
--- a/rtl/hash_reset.sv
+++ b/rtl/hash_reset.sv
@@ -1,16 +1,19 @@
-// Reset register at the clock corner and the issue enable that follows it.
+// Reset registers at the clock corner and the issue enable that follows them.
 module hash_reset (
   input  logic clk,
   input  logic rst_n,
+  output logic rst_first_n,
   output logic rst_q_n,
   output logic issue_enable
 );
 
-  // The top's reset is this register alone. Its issue enable follows one cycle later,
-  // like every port's ready.
+  // The first register feeds the tiles, whose own register follows it, and the ports' ready.
+  // The top's logic takes the second, so that it is in reset in the same cycles as the tiles
+  // and ready is low in every one of them.
   always_ff @(posedge clk) begin
-    rst_q_n <= rst_n;
-    issue_enable <= rst_q_n;
+    rst_first_n <= rst_n;
+    rst_q_n <= rst_first_n;
+    issue_enable <= rst_first_n;
   end
 
 endmodule
