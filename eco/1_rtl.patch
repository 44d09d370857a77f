diff -ru a/rtl/sif.sv b/rtl/sif.sv
--- a/rtl/sif.sv
+++ b/rtl/sif.sv
@@ -65,6 +65,7 @@
   logic        distributor_idle;
   logic        error_flag;
   logic [7:0]  abort_count;
+  logic        stream_throttled;
 
   sif_ring u_ring (
     .ring_clk     (ring_clk),
@@ -133,6 +134,7 @@
     .combiner_idle    (combiner_idle),
     .error_flag       (error_flag),
     .abort_count      (abort_count),
+    .stream_throttled (stream_throttled),
     .bist_running     (bist_running),
     .bist_done        (bist_done),
     .bist_fail        ({image_bist_fail, lane_bist_fail}),
@@ -192,7 +194,8 @@
     .idle            (distributor_idle),
     .error_clear     (error_clear),
     .error_flag      (error_flag),
-    .abort_count     (abort_count)
+    .abort_count     (abort_count),
+    .stream_throttled (stream_throttled)
   );
 
   // Lanes, chained west to east. Lane 0's drain input is idle.
diff -ru a/rtl/sif_config.sv b/rtl/sif_config.sv
--- a/rtl/sif_config.sv
+++ b/rtl/sif_config.sv
@@ -27,6 +27,7 @@
   input  logic        combiner_idle,
   input  logic        error_flag,
   input  logic [7:0]  abort_count,
+  input  logic        stream_throttled,
   input  logic        bist_running,
   input  logic        bist_done,
   input  logic [17:0] bist_fail,
@@ -196,6 +197,7 @@
     status[2] = bist_running;
     status[3] = error_flag;
     status[4] = idle;
+    status[5] = stream_throttled;
     status[15:8] = abort_count;
     status[33:16] = bist_fail;
     status[63:48] = images_out;
diff -ru a/rtl/sif_distributor.sv b/rtl/sif_distributor.sv
--- a/rtl/sif_distributor.sv
+++ b/rtl/sif_distributor.sv
@@ -42,7 +42,8 @@
 
   input  logic         error_clear,
   output logic         error_flag,
-  output logic [7:0]   abort_count
+  output logic [7:0]   abort_count,
+  output logic         stream_throttled
 );
 
   typedef enum logic [1:0] {
@@ -78,6 +79,8 @@
   logic [127:0] send_data;
   logic         data_clk;
   logic         admit;
+  logic         ready_next;
+  logic         throttle;
   logic         take_stash;
   logic         stash_load;
   logic         abort;
@@ -318,22 +321,26 @@
   // Ready for the next cycle. Entering header beat 0 leaves one cycle without
   // ready, so that admission is judged on credits and a view FIFO count that
   // include this ping's own updates.
+  always_comb begin
+    case (state_next)
+      EXPECT_HEADER1, EXPECT_SAMPLE: begin
+        ready_next = 1'b1;
+      end
+      DISCARD: begin
+        ready_next = cleared & ~bist_running & ~bist_start;
+      end
+      default: begin
+        ready_next = state == EXPECT_HEADER0 && !stash_load && !stash_valid && admit_ok;
+      end
+    endcase
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       echo_tready <= 1'b0;
       admission_held <= 1'b0;
     end else begin
-      case (state_next)
-        EXPECT_HEADER1, EXPECT_SAMPLE: begin
-          echo_tready <= 1'b1;
-        end
-        DISCARD: begin
-          echo_tready <= cleared & ~bist_running & ~bist_start;
-        end
-        default: begin
-          echo_tready <= state == EXPECT_HEADER0 && !stash_load && !stash_valid && admit_ok;
-        end
-      endcase
+      echo_tready <= ready_next;
       admission_held <= hold_request & ~image_open & ~close_view & (state_next == EXPECT_HEADER0 || state_next == DISCARD) & ~send;
     end
   end
@@ -378,6 +385,21 @@
 
   assign idle = (state == EXPECT_HEADER0 || state == DISCARD) & credits_full & ~image_open & quiet_count == 3'd7;
 
+  // Stream throttled flag. The cycle without ready ahead of every header beat
+  // 0 is part of normal streaming, so only a beat that also waits in the next
+  // cycle sets the flag.
+  assign throttle = echo_tvalid & ~echo_tready & ~ready_next;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stream_throttled <= 1'b0;
+    end else if (error_clear) begin
+      stream_throttled <= throttle;
+    end else if (throttle) begin
+      stream_throttled <= 1'b1;
+    end
+  end
+
   // Error flag and abort counter
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
