diff -ru a/model/sif_model.py b/model/sif_model.py
--- a/model/sif_model.py
+++ b/model/sif_model.py
@@ -207,7 +207,9 @@
 
 
 # The model has no notion of time. Hazards, stalls and drain timing never
-# change a result, so the order of the accepted beats decides everything.
+# change a result, so the order of the accepted beats decides everything. The
+# one exception is status bit 5 (stream throttled), which depends on how long
+# beats wait, so the testbench predicts it from the ports instead.
 @dataclass
 class Block:
     """The block between two core resets: framing, lanes, views, combiner."""
diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -84,6 +84,34 @@
 shift, and while ``scan_en`` is low the stitched netlist shows the last flop
 of each chain there, where the RTL shows zeros.
 
+Stream throttled
+----------------
+
+The model has no notion of time, so it cannot give response bit 5 (stream
+throttled). The bench predicts it from the ports instead. An edge at which
+``echo_tvalid`` is 1 and ``echo_tready`` is 0 sets the flag when
+``echo_tready`` is still 0 in the next cycle, because that is the D input of
+its register. A beat that meets only the one cycle without ready at header
+beat 0 is counted as a short wait and leaves the flag alone. The count starts
+again at ``rst_n``, two to four edges after its release (the distributor leaves
+reset two edges after it), and at every command 3. The capture edge of a
+response is known only to lie after the update, before the answer and at most
+16 ring cycles before the answer, so the bench takes every edge in that window.
+
+Every response is judged. Where the stream since the last clear gives the flag
+one value at every possible capture edge, bit 5 must have that value, and
+otherwise either value passes. Where a run relies on the flag it asks for a
+fixed value, and it fails if the stream left the value open, so these checks
+cannot pass by chance.
+
+A read cut by ``rst_n`` is not judged on bit 5. The ring can take the held
+response while the core serves the request again after the reset, and the
+second acknowledge then holds the ring busy for one cycle of the shift-out, so
+the response comes out one bit late. In ``reset_core`` the read cut by
+``rst_n`` ten cycles after its update answers 0x24 (BIST running and stream
+throttled) in place of 0x10 (idle), in release 1.0 as well. The interface
+allows the held response or a new one, not this.
+
 Vectors
 -------
 
@@ -132,7 +160,9 @@
        between two ping completions of the slowest lane, and fails if it is
        over 272. It also fails if no interval is exactly 272, since the first
        view drains during the second and each full ping then makes room for
-       16 drain reads. Gives the activity for power.
+       16 drain reads. Gives the activity for power. The status after the
+       image must show stream throttled, because header beats waited for
+       credits at the full ping buffer.
    * - ``footprint``
      - One-pixel and short boxes on a grid of one pixel per 16,392 u. Six
        one-pixel pings on one word, long boxes that end on a word followed by
@@ -153,7 +183,9 @@
    * - ``saturate``
      - 387 coherent pings at full scale, so one pixel saturates its
        contribution and another saturates the image sum without saturating a
-       contribution.
+       contribution. The pings come back to back while every lane has a free
+       slot, so each header beat 0 after the first must meet the one cycle
+       without ready, and stream throttled must stay clear.
    * - ``framing``
      - A stray beat (error flag without an abort), then every framing error of
        the specification, ten bad pings in a row, aborted pings that carry
@@ -165,7 +197,8 @@
    * - ``backpressure``
      - Five images with lane 0 at a small box, lane 3 at a full box and lanes
        1 and 2 between. ``img_tready`` stays low until the echo stream has
-       stopped, then is released. All images must equal the model.
+       stopped, then is released. All images must equal the model, and
+       stream throttled must be set.
    * - ``ring``
      - Status after reset, a write, a status read during traffic (answered
        within 16 ring cycles, with ``ring_en`` high in the update cycle), a
@@ -179,19 +212,29 @@
        must hold the next ping although no image is open, and that ping must
        use the new grid. Last, BIST runs while the rest of a ping aborted with
        ``image_last`` is discarded, and no beat may be taken during the run.
+       Stream throttled is clear during the first image and set in the
+       write's response, since the next header waited for the write. Command
+       3 during BIST, with a header waiting at every edge of its capture
+       window, answers with the flag set and leaves it set. Command 3 with no
+       beat waiting clears it, and the header behind the held image and the
+       discarded beats that wait for BIST set it again.
    * - ``reset_core``
      - ``rst_n`` for 4 cycles while an image streams out and pings are in
        flight, with a beat offered in the first cycle after it (taken only
        after the clear, at least 520 cycles later). The image after the reset
-       uses the zero grid. Then ``rst_n`` in each of 17 cycles after a
-       status read's ``ring_upd``, and during a write, which must be served
-       after the reset.
+       uses the zero grid, and stream throttled must be set by the beat that
+       waited. Then ``rst_n`` in each of 17 cycles after a status read's
+       ``ring_upd``, after which stream throttled must be clear, and during a
+       write, which must be served after the reset.
    * - ``reset_ring``
      - ``ring_rst_n`` for 4 ring cycles during the shift of a write and in
        each ring cycle of its transfer. Command 3 follows in the first ring
        cycle after the release, then one ping whose image must use either the
        old or the new grid, never a mix, while a status read is cut by another
-       ring reset. Ends with traffic across four ring resets.
+       ring reset. Ends with BIST, during which the first header of the last
+       traffic waits, and that traffic across four ring resets. Stream
+       throttled must still be set after them, and no beat may wait after the
+       first of them.
    * - ``reset_both``
      - Random inputs with neither reset asserted, both resets together at
        their minimum lengths, then a write and two views against the model.
@@ -284,6 +327,10 @@
    * - S5
      - ``reset_core``
      - Status reads cut by ``rst_n`` in every cycle of the transfer.
+   * - E1
+     - ``saturate``, ``workload``, ``ring``
+     - Back-to-back pings with free credits leave stream throttled clear,
+       and a wait for credits, a write or BIST sets it.
 
 Limits
 ------
diff -ru a/tb/sif_tb.sv b/tb/sif_tb.sv
--- a/tb/sif_tb.sv
+++ b/tb/sif_tb.sv
@@ -114,6 +114,7 @@
 
   sif_tb_ring_host ring (
     .ring_clk  (ring_clk),
+    .cycle     (cycle),
     .ring_dout (ring_dout),
     .ring_din  (ring_din),
     .ring_en   (ring_en),
@@ -153,6 +154,143 @@
     ring_reset_seen <= !ring_rst_n;
   end
 
+  // Stream throttled (response bit 5), predicted at the ports. A beat that
+  // waits at an edge sets the flag only if echo_tready stays low after that
+  // edge, so each edge is judged at the next one. Index k of throttled_before
+  // counts the edges before edge k that set the flag.
+  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
+
+  longint throttled_before [$];
+  longint short_waits;
+  bit beat_waiting;
+  bit reset_low;
+
+  // Edges from which the flag counts again after rst_n or command 3, at the
+  // earliest and at the latest. The restart in effect for a capture at edge c
+  // is the last one from c or before.
+  typedef struct packed {
+    longint from;
+    longint earliest;
+    longint latest;
+    bit core_reset;
+  } restart_t;
+
+  restart_t restarts [$];
+
+  // The last judged response and its prediction
+  logic        response_throttled;
+  bit          predicted_low;
+  bit          predicted_high;
+  longint      capture_first;
+  longint      capture_last;
+
+  always @(posedge clk) begin
+    bit throttled;
+    throttled = beat_waiting && echo_tready === 1'b0;
+    if (beat_waiting && echo_tready === 1'b1)
+      short_waits++;
+    throttled_before.push_back((throttled_before.size() == 0 ? 0 : throttled_before[$]) + longint'(throttled));
+    beat_waiting = echo_tvalid === 1'b1 && echo_tready === 1'b0;
+
+    // The core synchronizer releases the distributor two edges after rst_n
+    // rises, so the flag can first be set at the third. One edge either side
+    // is allowed.
+    if (!rst_n) begin
+      if (!reset_low)
+        restarts.push_back('{from: cycle, earliest: NEVER, latest: NEVER, core_reset: 1'b1});
+      restarts[$].earliest = cycle + 2;
+      restarts[$].latest = cycle + 4;
+    end
+    reset_low = !rst_n;
+    check_answers();
+  end
+
+  function automatic bit throttled_between(input longint first, input longint last);
+    longint judged;
+    judged = longint'(throttled_before.size()) - 1;
+    if (first < 0)
+      first = 0;
+    if (last > judged)
+      last = judged;
+    return last > first && throttled_before[last] != throttled_before[first];
+  endfunction
+
+  // Possible values of the flag just before edge capture
+  function automatic void flag_range(input longint capture, output bit low, output bit high);
+    restart_t restart;
+    restart = restarts[0];
+    foreach (restarts[index])
+      if (restarts[index].from <= capture)
+        restart = restarts[index];
+    low = throttled_between(restart.latest, capture);
+    high = throttled_between(restart.earliest, capture);
+  endfunction
+
+  // A response is captured before its answer and at most AT_ONCE ring cycles
+  // before it, since that bounds the whole of a status read
+  task automatic check_answers();
+    logic [95:0] request;
+    logic [95:0] response;
+    longint updated;
+    longint answered;
+    while (ring.next_answer(request, response, updated, answered)) begin
+      int position;
+      capture_last = answered;
+      capture_first = answered - longint'(AT_ONCE * RING_PERIOD / clk_period) - 2;
+      if (capture_first < updated)
+        capture_first = updated;
+      predicted_low = 1'b1;
+      predicted_high = 1'b0;
+      for (longint capture = capture_first; capture <= capture_last; capture++) begin
+        bit low;
+        bit high;
+        flag_range(capture, low, high);
+        predicted_low &= low;
+        predicted_high |= high;
+      end
+
+      // A read cut by rst_n is not judged on the flag. The ring can take the
+      // held response while the core serves the request again after the
+      // reset, and the second acknowledge then holds the ring busy for one
+      // cycle of the shift-out, so the response can come out one bit late.
+      foreach (restarts[index]) begin
+        if (restarts[index].core_reset && restarts[index].from >= updated && restarts[index].from <= answered) begin
+          predicted_low = 1'b0;
+          predicted_high = 1'b1;
+        end
+      end
+      response_throttled = response[5];
+      if ($isunknown(response_throttled) || predicted_low == predicted_high && response_throttled != predicted_low)
+        fail($sformatf("stream throttled reads %b in the response to command %0d, expected %0d from the stream since the last clear",
+                       response_throttled, request[1:0], predicted_low));
+
+      // Command 3 restarts the flag at its capture
+      if (request[1:0] == 2'd3) begin
+        position = restarts.size();
+        while (position > 0 && restarts[position - 1].from > capture_first)
+          position--;
+        restarts.insert(position, '{from: capture_first, earliest: capture_first, latest: capture_last, core_reset: 1'b0});
+      end
+    end
+  endtask
+
+  // A response that a run relies on must read as expected, and the stream
+  // before it must leave no other value possible
+  task automatic expect_throttled(input bit expected, input string situation);
+    check_answers();
+    if (response_throttled !== expected)
+      fail($sformatf("%s: stream throttled reads %b, expected %0d", situation, response_throttled, expected));
+    if (predicted_low != expected || predicted_high != expected)
+      fail($sformatf("%s: the stream did not fix stream throttled at %0d", situation, expected));
+  endtask
+
+  // Every edge at which the last response may have been captured set the flag
+  task automatic expect_throttled_capture(input string situation);
+    check_answers();
+    if (throttled_before[capture_last + 1] - throttled_before[capture_first] != capture_last + 1 - capture_first)
+      fail($sformatf("%s: a beat did not wait at every edge from %0d to %0d", situation, capture_first, capture_last));
+  endtask
+
   // Resets
   task automatic power_on();
     #(1.0);
@@ -202,8 +340,8 @@
   endfunction
 
   function automatic string describe(input logic [95:0] status);
-    return $sformatf("done %0d running %0d error %0d idle %0d aborts %0d fails %05h images %0d views %0d last view %04h",
-                     status[1], status[2], status[3], status[4], status[15:8], status[33:16],
+    return $sformatf("done %0d running %0d error %0d idle %0d throttled %0d aborts %0d fails %05h images %0d views %0d last view %04h",
+                     status[1], status[2], status[3], status[4], status[5], status[15:8], status[33:16],
                      status[63:48], status[79:64], status[95:80]);
   endfunction
 
@@ -310,6 +448,7 @@
     wait_images(1);
     $display("workload: image out %0d cycles after the last beat", sink.last_pixel[0] - source.accepted[source.count - 1]);
     check_final(folder, 0, 0);
+    expect_throttled(1'b1, "workload: header beats waited for credits");
 
     ping_intervals(0, source.count / PING_BEATS, measured, shortest, longest);
     if (measured < 24)
@@ -343,6 +482,8 @@
   task automatic run_saturate();
     string long_view;
     string close;
+    int pings;
+    longint waits;
     long_view = {CASES, "/saturate/long_view"};
     close = {CASES, "/saturate/close"};
     power_on();
@@ -350,14 +491,24 @@
     $readmemh({long_view, "/repeat.hex"}, repeat_words);
     source.load(long_view);
     sink.load(close);
+    pings = int'(repeat_words[0]) * source.count / PING_BEATS;
+    waits = short_waits;
     @(negedge clk);
     for (int round = 0; round < int'(repeat_words[0]); round++)
       source.play_all();
     source.load(close);
     source.play_all();
+    pings += source.count / PING_BEATS;
     wait_images(1);
-    $display("saturate: %0d pings in one view, image equal to the model", repeat_words[0] + source.count / PING_BEATS);
+    $display("saturate: %0d pings in one view, image equal to the model", pings);
     check_final(close, 0, 0);
+
+    // Back to back with free credits, every header beat 0 after the first
+    // meets the one cycle without ready, which must leave the flag clear
+    $display("saturate: %0d header beats waited one cycle", short_waits - waits);
+    if (short_waits - waits < longint'(pings - 1))
+      fail($sformatf("only %0d of %0d header beats met the cycle without ready", short_waits - waits, pings - 1));
+    expect_throttled(1'b0, "saturate: back-to-back pings with free credits");
   endtask
 
   task automatic run_framing();
@@ -476,6 +627,7 @@
       @(negedge clk);
     $display("backpressure: %0d images equal to the model after the release", sink.received);
     check_final(folder, 0, 0);
+    expect_throttled(1'b1, "backpressure: header beats waited for credits behind the held image port");
   endtask
 
   task automatic run_ring();
@@ -533,6 +685,7 @@
     $display("ring: status during traffic after %0d ring cycles: %s", busy, describe(status));
     if (busy > AT_ONCE || status[4])
       fail("a status read during traffic was not answered at once, or showed idle");
+    expect_throttled(1'b0, "ring: back-to-back pings before the write");
     read_config(second);
     ring.start(write_request());
     #(10 * clk_period);
@@ -542,6 +695,7 @@
              busy, describe(status));
     if (sink.received < 1 || status[63:48] != 1)
       fail("the write was served before the image of its view had left");
+    expect_throttled(1'b1, "ring: the next header waited for a write");
 
     // BIST during the second image
     while (source.sent < first_end + PING_BEATS)
@@ -563,6 +717,17 @@
     if (!status[2] || status[1])
       fail("BIST is not running after its start");
 
+    // Command 3 while a header waits for BIST answers with the flag set, and
+    // the wait at the capture edge sets it again
+    read_status(1'b1, status, busy);
+    $display("ring: command 3 during BIST: %s", describe(status));
+    expect_throttled(1'b1, "ring: command 3 during BIST");
+    expect_throttled_capture("ring: command 3 during BIST");
+    read_status(1'b0, status, busy);
+    expect_throttled(1'b1, "ring: status after command 3 during BIST");
+    if (!status[2])
+      fail("BIST ended before the status read after command 3");
+
     // A write during BIST waits for the run and the clear
     ring.command(write_request(), status, busy);
     $display("ring: write during BIST served after %0d ring cycles: %s", busy, describe(status));
@@ -585,6 +750,13 @@
              source.accepted[second_end] - sink.last_pixel[1]);
     while (source.sent < source.count)
       @(negedge clk);
+
+    // Command 3 with no beat waiting clears the flag
+    read_status(1'b1, status, busy);
+    expect_throttled(1'b1, "ring: command 3 after BIST");
+    read_status(1'b0, status, busy);
+    expect_throttled(1'b0, "ring: status after command 3 with no beat waiting");
+
     read_config(at_idle);
     ring.start(write_request());
     #(4 * RING_PERIOD);
@@ -602,12 +774,18 @@
     sink.hold_low = 1'b0;
     ring.finish(status, busy);
     $display("ring: write behind a held image served after %0d ring cycles: %s", busy, describe(status));
+    expect_throttled(1'b1, "ring: a header waited for a write behind a held image");
     wait_images(4);
     if (source.accepted[0] <= sink.last_pixel[2])
       fail("the ping after the write was admitted before the held image had left");
     $display("ring: %0d images equal to the model, the last one on the grid written before it", sink.received);
     check_final(at_idle, 0, 0);
 
+    // Clear again ahead of the last BIST
+    read_status(1'b1, status, busy);
+    read_status(1'b0, status, busy);
+    expect_throttled(1'b0, "ring: status after command 3 before BIST");
+
     // BIST requested before a ping that is aborted with image_last runs
     // while the rest of that ping is being discarded. No beat may be taken
     // during the run, and the discard goes on after it.
@@ -641,6 +819,7 @@
       fail("no discarded beat was offered during the BIST run");
     $display("ring: %0d discarded beats waited for BIST, %0d images equal to the model", waited, sink.received);
     check_final(bist_discard, 0, 0);
+    expect_throttled(1'b1, "ring: discarded beats waited for BIST");
   endtask
 
   task automatic run_reset_core();
@@ -688,6 +867,7 @@
     $display("reset_core: first beat taken %0d cycles after rst_n", source.accepted[0] - released_at);
     wait_images(1);
     check_final(cleared, 0, 0);
+    expect_throttled(1'b1, "reset_core: a beat waited through the clear after rst_n");
 
     // rst_n in each clk cycle of a status read
     for (int offset = 0; offset <= 16; offset++) begin
@@ -708,6 +888,7 @@
     read_status(1'b0, status, busy);
     if (status[79:64] != 0 || status[63:48] != 0 || status[3] || status[1])
       fail($sformatf("status after rst_n is %s", describe(status)));
+    expect_throttled(1'b0, "reset_core: status after rst_n during status reads");
     $display("reset_core: status reads cut by rst_n in 17 cycles, all answered");
 
     // A write cut by rst_n is served once the core leaves reset
@@ -738,6 +919,7 @@
     int current;
     int images;
     bit error_flag;
+    longint set_before;
     config_a = {CASES, "/reset_ring/config_a"};
     config_b = {CASES, "/reset_ring/config_b"};
     traffic = {CASES, "/reset_ring/traffic"};
@@ -816,9 +998,14 @@
       error_flag = 1'b1;
     end
 
-    // Known configuration, and traffic across several ring resets
+    // Known configuration, then BIST with the first header waiting, so that
+    // stream throttled is set before the traffic runs across several ring
+    // resets
     read_status(1'b1, status, busy);
     configure(traffic);
+    ring.command(96'd2, status, busy);
+    if (!status[2])
+      fail($sformatf("BIST is not running after its start: %s", describe(status)));
     source.load(traffic);
     sink.load(traffic);
     fork
@@ -827,6 +1014,9 @@
         source.play_all();
       end
       begin
+        while (source.sent == 0)
+          @(negedge clk);
+        set_before = throttled_before[$];
         for (int offset = 0; offset < 4; offset++) begin
           fork
             ring.start(read_request(1'b0));
@@ -844,6 +1034,9 @@
     wait_images(sink.expected_images);
     $display("reset_ring: traffic across four ring resets gives the model's image");
     check_final(traffic, images, images);
+    expect_throttled(1'b1, "reset_ring: status after ring_rst_n during status reads");
+    if (throttled_before[capture_last] != set_before)
+      fail("a beat waited after the first ring reset, so the run cannot show that ring_rst_n keeps the flag");
   endtask
 
   task automatic run_reset_both();
@@ -1007,6 +1200,11 @@
     armed = 1'b0;
     core_reset_seen = 1'b0;
     ring_reset_seen = 1'b0;
+    short_waits = 0;
+    beat_waiting = 1'b0;
+    reset_low = 1'b0;
+    response_throttled = 1'bx;
+    restarts.push_back('{from: 0, earliest: 0, latest: NEVER, core_reset: 1'b0});
     rst_n = 1'b1;
     ring_rst_n = 1'b1;
     if (!$value$plusargs("test=%s", test))
@@ -1041,6 +1239,7 @@
       "reset_busy": run_reset_busy();
       default: fail($sformatf("no test is named %s", test));
     endcase
+    check_answers();
     $display("BENCH PASS");
     $finish;
   end
diff -ru a/tb/sif_tb_ring_host.sv b/tb/sif_tb_ring_host.sv
--- a/tb/sif_tb_ring_host.sv
+++ b/tb/sif_tb_ring_host.sv
@@ -3,6 +3,7 @@
 
 module sif_tb_ring_host (
   input  logic ring_clk,
+  input  longint cycle,
   input  logic ring_dout,
   output logic ring_din,
   output logic ring_en,
@@ -17,6 +18,18 @@
   bit pending;
   longint update_time;
 
+  // Every answered request, with the clk cycles of its update and of its
+  // answer, for the bench to judge the response
+  typedef struct packed {
+    logic [WORD-1:0] request;
+    logic [WORD-1:0] response;
+    longint updated;
+    longint answered;
+  } transfer_t;
+
+  transfer_t transfer;
+  transfer_t answers [$];
+
   initial begin
     ring_din = 1'b0;
     ring_en = 1'b0;
@@ -81,6 +94,7 @@
     ring_din = 1'b1;
     @(posedge ring_clk);
     update_time = $time;
+    transfer.updated = cycle;
     @(negedge ring_clk);
     ring_upd = 1'b0;
     ring_en = 1'b0;
@@ -94,21 +108,48 @@
     int waited;
     wait_ready(waited);
     shift(request, previous);
-    if (!pending)
+    if (pending)
+      keep(previous);
+    else
       previous = 'x;
+    transfer.request = request;
     update();
     if (ring_dout !== 1'b1)
       error("ring_dout is not busy in the cycle after ring_upd");
     wait_ready(busy);
+    served();
+  endtask
+
+  task automatic served();
+    transfer.answered = cycle;
     pending = 1'b1;
   endtask
 
+  task automatic keep(input logic [WORD-1:0] response);
+    transfer.response = response;
+    answers.push_back(transfer);
+  endtask
+
+  function automatic bit next_answer(output logic [WORD-1:0] request, output logic [WORD-1:0] response,
+                                     output longint updated, output longint answered);
+    transfer_t oldest;
+    if (answers.size() == 0)
+      return 1'b0;
+    oldest = answers.pop_front();
+    request = oldest.request;
+    response = oldest.response;
+    updated = oldest.updated;
+    answered = oldest.answered;
+    return 1'b1;
+  endfunction
+
   task automatic collect(output logic [WORD-1:0] response);
     logic [WORD-1:0] unused;
     unused = '0;
     if (!pending)
       error("no response waits in the ring");
     shift(unused, response);
+    keep(response);
     pending = 1'b0;
     if (response[0] !== 1'b0)
       error("bit 0 of a response is not 0");
@@ -127,6 +168,7 @@
     int waited;
     wait_ready(waited);
     shift(request, previous);
+    transfer.request = request;
     update();
     pending = 1'b0;
   endtask
@@ -134,7 +176,7 @@
   // The end of a transfer that start began
   task automatic finish(output logic [WORD-1:0] response, output int busy);
     wait_ready(busy);
-    pending = 1'b1;
+    served();
     collect(response);
   endtask
 
@@ -156,7 +198,7 @@
     ring_en = 1'b0;
     ring_din = 1'b0;
     ring_upd = 1'b0;
-    pending = 1'b1;
+    served();
     collect(response);
   endtask
 
