diff -ru a/rtl/sif.sv b/rtl/sif.sv
--- a/rtl/sif.sv
+++ b/rtl/sif.sv
@@ -63,6 +63,7 @@
   logic        bist_start;
   logic        error_clear;
   logic        distributor_idle;
+  logic        distributor_cleared;
   logic        error_flag;
   logic [7:0]  abort_count;
   logic        stream_throttled;
@@ -131,6 +132,7 @@
     .bist_start       (bist_start),
     .error_clear      (error_clear),
     .distributor_idle (distributor_idle),
+    .distributor_cleared (distributor_cleared),
     .combiner_idle    (combiner_idle),
     .error_flag       (error_flag),
     .abort_count      (abort_count),
@@ -192,6 +194,7 @@
     .bist_start      (bist_start),
     .bist_running    (bist_running),
     .idle            (distributor_idle),
+    .cleared         (distributor_cleared),
     .error_clear     (error_clear),
     .error_flag      (error_flag),
     .abort_count     (abort_count),
diff -ru a/rtl/sif_config.sv b/rtl/sif_config.sv
--- a/rtl/sif_config.sv
+++ b/rtl/sif_config.sv
@@ -3,6 +3,8 @@
 // and a configuration write or BIST start only while the block is idle and the
 // distributor holds admission. The status is then captured into the held word
 // and the acknowledge rises one cycle later, and drops when the request drops.
+// After rst_n no request is served until the distributor's clear has finished,
+// so that a request that the ring answered before the reset drops unserved.
 module sif_config (
   input  logic        clk,
   input  logic        rst_n,
@@ -24,6 +26,7 @@
   output logic        error_clear,
 
   input  logic        distributor_idle,
+  input  logic        distributor_cleared,
   input  logic        combiner_idle,
   input  logic        error_flag,
   input  logic [7:0]  abort_count,
@@ -55,6 +58,7 @@
   logic        needs_idle;
   logic        idle;
   logic        serve;
+  logic        serve_ready;
   logic        config_clk;
   logic        status_clk;
   logic [15:0] images_out;
@@ -79,7 +83,19 @@
 
   assign idle = distributor_idle & combiner_idle_arrived & ~bist_running;
 
-  assign serve = state == SERVE && request_sync && (!needs_idle || (idle && admission_held));
+  // Serving is held from rst_n until the distributor's clear after it has
+  // finished; a BIST start drops the clear again but leaves serving allowed.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      serve_ready <= 1'b0;
+    end else if (distributor_cleared) begin
+      serve_ready <= 1'b1;
+    end
+  end
+
+  // Only the serve is held: the handshake still enters SERVE and raises
+  // hold_request for a waiting write or BIST start during the clear.
+  assign serve = state == SERVE && request_sync && serve_ready && (!needs_idle || (idle && admission_held));
 
   // Handshake
   always_ff @(posedge clk or negedge rst_n) begin
diff -ru a/rtl/sif_distributor.sv b/rtl/sif_distributor.sv
--- a/rtl/sif_distributor.sv
+++ b/rtl/sif_distributor.sv
@@ -39,6 +39,7 @@
   input  logic         bist_start,
   input  logic         bist_running,
   output logic         idle,
+  output logic         cleared,
 
   input  logic         error_clear,
   output logic         error_flag,
@@ -63,7 +64,6 @@
   logic [3:0]   credit [LANES];
   logic         credits_full;
   logic         credits_available;
-  logic         cleared;
   logic         stopped;
   logic         admit_ok;
   logic [2:0]   quiet_count;
diff -ru a/rtl/sif_ring.sv b/rtl/sif_ring.sv
--- a/rtl/sif_ring.sv
+++ b/rtl/sif_ring.sv
@@ -75,6 +75,10 @@
 
   assign ring_dout = busy | shifter[0];
 
+  // Condition of the status word's crossing: the core holds the word over the
+  // ring cycle that ends in its load.
+  assert property (@(posedge ring_clk) disable iff (!ring_rst_n) respond |-> status_word == $past(status_word));
+
   // Held request word
   sif_clock_gate request_gate (
     .clk         (ring_clk),
