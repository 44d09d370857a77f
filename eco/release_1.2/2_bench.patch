diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -104,13 +104,39 @@
 fixed value, and it fails if the stream left the value open, so these checks
 cannot pass by chance.
 
-A read cut by ``rst_n`` is not judged on bit 5. The ring can take the held
-response while the core serves the request again after the reset, and the
-second acknowledge then holds the ring busy for one cycle of the shift-out, so
-the response comes out one bit late. In ``reset_core`` the read cut by
-``rst_n`` ten cycles after its update answers 0x24 (BIST running and stream
-throttled) in place of 0x10 (idle), in release 1.0 as well. The interface
-allows the held response or a new one, not this.
+Reads cut by rst_n
+------------------
+
+A status read cut by ``rst_n`` may answer with the held response, which the
+core captured before the reset, or with a new one, which the core captures
+once the clear after the reset has finished. ``reset_core`` cuts a read in
+every ``clk`` cycle from its update until five ring cycles past its answer,
+54 reads at 8.695 ns. Each read is preceded by a ping aborted by ``tlast`` on
+its first sample beat (the first ping of ``reset_core/after_reset``, cut after
+three beats), so the held word carries the error flag and an abort count of
+1, which the reset clears. A new response is therefore idle alone (0x10), and
+neither of the two equals the held word shifted by one bit. An uncut read
+just before each cut one gives the held word, which must match what the bench
+expects, bit 5 included. The cut response must then equal the held word or
+0x10 in all 96 bits, and a new response must come at least 520 cycles after
+the release. The run also fails unless both kinds of response occur.
+
+On release 1.1's RTL the run fails at its first cut. That read is served
+again during the clear and answers 0, with idle not yet set, 35 cycles after
+its update. With the bench made to go on past such failures, the read cut 10
+cycles after its update answered 0x274, which is the held word 0x138 moved up
+by one bit behind an extra 1. This is the fault that gave 0x24 in place of
+0x10 in release 1.1's own run.
+
+The bench cannot see whether the core holds the status word while the ring
+loads it, so the patched ring asserts it: at the ring edge that loads the
+held word, the word equals its value one ring edge before. Verilator keeps
+the assertion in every run, and a failure stops the run. Release 1.1 passes
+it at the specified clocks and a 4-cycle ``rst_n``, because the core cannot
+capture again sooner than about 7 ns after the ring has loaded the word.
+With a 1-cycle ``rst_n`` it fails. Note that ring edges fall at only about
+five phases of ``clk`` (five ring cycles are 23.004 ``clk`` cycles), and each
+cut offset meets one of them.
 
 Vectors
 -------
@@ -118,7 +144,14 @@
 ``model/gen_cases.py`` writes ``tests/cases/RUN/PHASE/`` with a fixed seed. A
 phase is one stretch of traffic between two points where the bench acts (a
 reset, a ring command). Every file starts with a comment line that names the
-generator and is read with ``$readmemh``.
+generator and is read with ``$readmemh``. A stream file that cannot be read
+fails the run.
+
+Sign-off runs the bench from the project's root, so the bench of a patched
+copy reads release 1.0's vectors there and never the copy's own. A release
+patch therefore adds no vectors, and release 1.2's checks cut their aborted
+ping from ``after_reset`` and reuse ``after_write`` for the write during
+``rst_n``.
 
 .. list-table::
    :header-rows: 1
@@ -142,7 +175,7 @@
 Runs
 ----
 
-All twelve runs together take about 13 to 16 s of Verilator time on one core
+All twelve runs together take about 14 s of Verilator time on one core
 of the project machine.
 
 .. list-table::
@@ -205,7 +238,8 @@
        write and then a BIST start requested in the middle of an image. Each
        must be served only after that image has left, and no ping may be
        admitted before. ``ring_en`` and ``ring_upd`` toggle while the write
-       waits, and the ring must ignore them. A write requested during BIST
+       waits, and the ring must ignore them. A status read during BIST must
+       be answered within 16 ring cycles. A write requested during BIST
        must answer with done set and no fail bit. The first ping after BIST
        must come after the run and the clear, and within 100 cycles of their
        specified lengths. A write behind an image that is held at the port
@@ -223,9 +257,17 @@
        flight, with a beat offered in the first cycle after it (taken only
        after the clear, at least 520 cycles later). The image after the reset
        uses the zero grid, and stream throttled must be set by the beat that
-       waited. Then ``rst_n`` in each of 17 cycles after a status read's
-       ``ring_upd``, after which stream throttled must be clear, and during a
-       write, which must be served after the reset.
+       waited. Then status reads cut by ``rst_n`` in every cycle from their
+       update to five ring cycles past their answer, judged as described in
+       Reads cut by rst_n, after which the status must be idle alone. A
+       status read updated during ``rst_n`` must be answered 520 to 620
+       cycles after the release, with 0x10. A write cut by ``rst_n`` after its
+       update must be served after the reset. Last, a write is shifted in and
+       updated during ``rst_n``, and header beat 0 of the next ping is offered
+       from the first cycle after it. The write must be answered after the
+       clear and within 16 ring cycles of that beat being taken, with no view
+       combined, and the image must equal the model on the written grid, not
+       on the zero grid that the reset left.
    * - ``reset_ring``
      - ``ring_rst_n`` for 4 ring cycles during the shift of a write and in
        each ring cycle of its transfer. Command 3 follows in the first ring
@@ -238,6 +280,8 @@
    * - ``reset_both``
      - Random inputs with neither reset asserted, both resets together at
        their minimum lengths, then a write and two views against the model.
+       A status read shifted in at once after the resets must be answered
+       after the clear, with 0x10.
    * - ``bist_fault``
      - Four BIST runs over the ring, each of which must end with done and
        exactly the expected fail bits. First a stuck bit in word 0a5 of lane
@@ -246,8 +290,11 @@
        reads every word. Then decoder faults from word 2\ :sup:`k` − 1 to
        word 2\ :sup:`k` in one macro of each lane (k = 2, 3, 1 and 4 in lanes
        0 to 3), each found only if address bit k reaches the macros as the
-       controller drives it. Last, with every fault removed, every fail bit
-       must be clear again.
+       controller drives it. Then, with every fault removed, every fail bit
+       must be clear again. Every status read that polls for done must be
+       answered within 16 ring cycles. A fifth run is read once about 130
+       cycles into the clear that follows it, and that read must also be
+       answered within 16 ring cycles, with done set and idle clear.
    * - ``hazards``
      - On the grid of 8,500 u, views that end on word 1 with no drain
        running, once in each slot, so the drain read of word 1 must wait
@@ -273,7 +320,7 @@
 
 The design review's rows that a simulation can show are covered as below.
 R8 to R11 are timing and layout findings, covered by signoff and the project's
-own scripts.
+own scripts, and F2 and F4 concern make and the ECO stage.
 
 .. list-table::
    :header-rows: 1
@@ -331,6 +378,15 @@
      - ``saturate``, ``workload``, ``ring``
      - Back-to-back pings with free credits leave stream throttled clear,
        and a wait for credits, a write or BIST sets it.
+   * - F1
+     - ``reset_core``
+     - A write shifted in during ``rst_n`` is served before the ping whose
+       header beat 0 waited through the clear, and the image uses its grid.
+   * - F3
+     - ``reset_core``, every run
+     - Reads cut by ``rst_n`` are judged on all 96 bits against a held word
+       that an aborted ping makes differ from a new one. The ring's assertion
+       on the held status word is kept in every run.
 
 Limits
 ------
diff -ru a/tb/sif_tb.sv b/tb/sif_tb.sv
--- a/tb/sif_tb.sv
+++ b/tb/sif_tb.sv
@@ -141,6 +141,8 @@
       fail("the image stream differs from the model or breaks its rules");
     if (ring.errors != 0)
       fail("the ring broke its protocol");
+    if (source.errors != 0)
+      fail("the echo source could not read its vectors");
     if (armed && core_reset_seen && !rst_n && echo_tready !== 1'b0)
       fail("echo_tready is not low during rst_n");
     if (armed && rst_n && echo_tready === 1'bx)
@@ -172,7 +174,6 @@
     longint from;
     longint earliest;
     longint latest;
-    bit core_reset;
   } restart_t;
 
   restart_t restarts [$];
@@ -197,7 +198,7 @@
     // is allowed.
     if (!rst_n) begin
       if (!reset_low)
-        restarts.push_back('{from: cycle, earliest: NEVER, latest: NEVER, core_reset: 1'b1});
+        restarts.push_back('{from: cycle, earliest: NEVER, latest: NEVER});
       restarts[$].earliest = cycle + 2;
       restarts[$].latest = cycle + 4;
     end
@@ -249,16 +250,6 @@
         predicted_high |= high;
       end
 
-      // A read cut by rst_n is not judged on the flag. The ring can take the
-      // held response while the core serves the request again after the
-      // reset, and the second acknowledge then holds the ring busy for one
-      // cycle of the shift-out, so the response can come out one bit late.
-      foreach (restarts[index]) begin
-        if (restarts[index].core_reset && restarts[index].from >= updated && restarts[index].from <= answered) begin
-          predicted_low = 1'b0;
-          predicted_high = 1'b1;
-        end
-      end
       response_throttled = response[5];
       if ($isunknown(response_throttled) || predicted_low == predicted_high && response_throttled != predicted_low)
         fail($sformatf("stream throttled reads %b in the response to command %0d, expected %0d from the stream since the last clear",
@@ -269,7 +260,7 @@
         position = restarts.size();
         while (position > 0 && restarts[position - 1].from > capture_first)
           position--;
-        restarts.insert(position, '{from: capture_first, earliest: capture_first, latest: capture_last, core_reset: 1'b0});
+        restarts.insert(position, '{from: capture_first, earliest: capture_first, latest: capture_last});
       end
     end
   endtask
@@ -375,10 +366,13 @@
                      images_before + status_words[3], status_words[4]));
   endtask
 
+  logic [95:0] final_status;
+
   task automatic check_final(input string folder, input int views_before, input int images_before);
     logic [95:0] status;
     int busy;
     read_status(1'b0, status, busy);
+    final_status = status;
     $display("status %s", describe(status));
     check_counts(status, folder, views_before, images_before);
     if (!status[4])
@@ -713,9 +707,11 @@
     if (!status[2] || status[63:48] != 2 || sink.received < 2)
       fail("BIST start was served before the image had left, or BIST is not running");
     read_status(1'b0, status, busy);
-    $display("ring: during BIST: %s", describe(status));
+    $display("ring: during BIST after %0d ring cycles: %s", busy, describe(status));
     if (!status[2] || status[1])
       fail("BIST is not running after its start");
+    if (busy > AT_ONCE)
+      fail($sformatf("ring: a status read during BIST took %0d ring cycles", busy));
 
     // Command 3 while a header waits for BIST answers with the flag set, and
     // the wait at the capture edge sets it again
@@ -827,8 +823,19 @@
     string cleared;
     string written;
     logic [95:0] status;
+    logic [95:0] previous;
+    logic [95:0] reference;
+    logic [95:0] held;
+    logic [95:0] held_base;
+    logic [95:0] fresh;
+    bit reference_fixed;
     int busy;
+    int held_count;
+    int fresh_count;
     longint released_at;
+    longint cut_at;
+    longint answered;
+    longint beyond;
     streaming = {CASES, "/reset_core/before_reset"};
     cleared = {CASES, "/reset_core/after_reset"};
     written = {CASES, "/reset_core/after_write"};
@@ -869,27 +876,104 @@
     check_final(cleared, 0, 0);
     expect_throttled(1'b1, "reset_core: a beat waited through the clear after rst_n");
 
-    // rst_n in each clk cycle of a status read
-    for (int offset = 0; offset <= 16; offset++) begin
+    // rst_n in each clk cycle of a status read, from the update to five ring
+    // cycles past its answer. An aborted ping ahead of each read puts the
+    // error flag and an abort count of 1 into the held word, and the reset
+    // clears both, so a new response after the clear (idle alone) never
+    // equals the held one, and neither survives a shift by one bit. The ping
+    // is the first of after_reset with tlast on its first sample beat.
+    source.load(cleared);
+    source.cut(3);
+    held_base = final_status;
+    fresh = 96'h10;
+    beyond = longint'($ceil(5 * RING_PERIOD / clk_period));
+    held_count = 0;
+    fresh_count = 0;
+    cut_at = 0;
+    answered = 0;
+    for (int offset = 0; cut_at - answered < beyond; offset++) begin
+      if (offset == 200)
+        fail("reset_core: the cut reads never reached five ring cycles past their answer");
+      source.play_all();
+
+      // The read that the cut one is judged against, with nothing between them
+      ring.issue(read_request(1'b0), previous, busy);
       fork
-        ring.start(read_request(1'b0));
+        begin
+          ring.start_behind(read_request(1'b0), reference);
+          check_answers();
+          reference_fixed = predicted_low == predicted_high;
+          held = held_base;
+          held[3] = 1'b1;
+          held[5] = predicted_low;
+          held[15:8] = 8'd1;
+          ring.finish(status, busy);
+        end
         begin
           wait (ring_upd);
           @(posedge ring_clk);
           @(negedge clk);
           repeat (offset) @(negedge clk);
+          cut_at = cycle;
           core_reset(4);
+          released_at = cycle;
         end
       join
-      ring.finish(status, busy);
-      if (status[79:64] != 0 && status[79:64] != 2 || status[63:48] != 0 && status[63:48] != 1)
-        fail($sformatf("status read cut by rst_n %0d cycles after ring_upd: %s", offset, describe(status)));
+      answered = ring.transfer.answered;
+      if (!reference_fixed)
+        fail($sformatf("reset_core: the stream left stream throttled open ahead of the read cut %0d cycles after ring_upd",
+                       offset));
+      if (reference !== held)
+        fail($sformatf("reset_core: status ahead of the read cut %0d cycles after ring_upd is %s, expected %s",
+                       offset, describe(reference), describe(held)));
+
+      // The held response, or a new one that waited for the clear
+      if (status === held) begin
+        held_count++;
+      end else if (status === fresh) begin
+        fresh_count++;
+        if (answered - released_at < CLEAR_CYCLES)
+          fail($sformatf("reset_core: the read cut by rst_n %0d cycles after ring_upd was served again %0d cycles after the release, before the clear",
+                         offset, answered - released_at));
+      end else begin
+        fail($sformatf("reset_core: the read cut by rst_n %0d cycles after ring_upd answers %024h (%s), neither the held response %024h nor a new one %024h",
+                       offset, status, describe(status), held, fresh));
+      end
+      $display("reset_core: rst_n %0d cycles after ring_upd, answered %0d cycles after it: %s",
+               offset, answered - ring.transfer.updated, status === held ? "held response" : "new response");
+      held_base = fresh;
     end
+    if (held_count == 0 || fresh_count == 0)
+      fail($sformatf("reset_core: the cut reads gave %0d held and %0d new responses, so the cuts missed one side of the acknowledge",
+                     held_count, fresh_count));
     read_status(1'b0, status, busy);
-    if (status[79:64] != 0 || status[63:48] != 0 || status[3] || status[1])
+    if (status !== fresh)
       fail($sformatf("status after rst_n is %s", describe(status)));
     expect_throttled(1'b0, "reset_core: status after rst_n during status reads");
-    $display("reset_core: status reads cut by rst_n in 17 cycles, all answered");
+    $display("reset_core: status reads cut by rst_n in %0d cycles, %0d held and %0d new responses",
+             held_count + fresh_count, held_count, fresh_count);
+
+    // A status read that arrives during rst_n is answered after the clear
+    source.play_all();
+    read_status(1'b0, status, busy);
+    @(negedge clk);
+    rst_n = 1'b0;
+    ring.start(read_request(1'b0));
+    @(negedge clk);
+    rst_n = 1'b1;
+    released_at = cycle;
+    ring.finish(status, busy);
+    answered = ring.transfer.answered;
+    $display("reset_core: status read during rst_n answered %0d cycles after the release: %s",
+             answered - released_at, describe(status));
+    if (answered - released_at < CLEAR_CYCLES)
+      fail($sformatf("reset_core: a status read during rst_n was answered %0d cycles after the release, before the clear",
+                     answered - released_at));
+    if (answered - released_at > CLEAR_CYCLES + ADMIT_MARGIN)
+      fail($sformatf("reset_core: a status read during rst_n was answered %0d cycles after the release, long after the clear",
+                     answered - released_at));
+    if (status !== fresh)
+      fail($sformatf("reset_core: a status read during rst_n answers %s, expected %s", describe(status), describe(fresh)));
 
     // A write cut by rst_n is served once the core leaves reset
     read_config(written);
@@ -905,6 +989,37 @@
     ring.finish(status, busy);
     $display("reset_core: write cut by rst_n served after %0d ring cycles", busy);
     run_phase(written, 0, 0);
+
+    // The same write shifted in during rst_n, and header beat 0 offered from
+    // the first cycle after it and held through the clear. The write must be
+    // served first, so the image uses its grid and not the zero one, on
+    // which every pixel of after_write differs.
+    read_config(written);
+    source.load(written);
+    sink.load(written);
+    @(negedge clk);
+    rst_n = 1'b0;
+    ring.start(write_request());
+    @(negedge clk);
+    rst_n = 1'b1;
+    released_at = cycle;
+    fork
+      source.play_all();
+      ring.finish(status, busy);
+    join
+    answered = ring.transfer.answered;
+    $display("reset_core: write during rst_n answered %0d cycles after the release, header beat 0 taken after %0d",
+             answered - released_at, source.accepted[0] - released_at);
+    if (answered - released_at < CLEAR_CYCLES)
+      fail("reset_core: a write during rst_n was served before the clear");
+    if (answered > source.accepted[0] + longint'(AT_ONCE * RING_PERIOD / clk_period))
+      fail("reset_core: the ping that waited through the clear was admitted ahead of the write during rst_n");
+    if (status[79:64] != 0 || status[63:48] != 0)
+      fail($sformatf("reset_core: the write during rst_n answers %s, after a view", describe(status)));
+    expect_throttled(1'b1, "reset_core: header beat 0 waited through the clear behind a write");
+    wait_images(sink.expected_images);
+    $display("reset_core: %s: %0d images equal to the model on the written grid", written, sink.received);
+    check_final(written, 0, 0);
   endtask
 
   task automatic run_reset_ring();
@@ -1042,6 +1157,9 @@
   task automatic run_reset_both();
     string folder;
     real start;
+    logic [95:0] status;
+    int busy;
+    longint released_at;
     folder = {CASES, "/reset_both/survey"};
 
     // Random inputs with neither reset ever asserted
@@ -1066,6 +1184,7 @@
       begin
         #(4 * clk_period - 0.5);
         rst_n = 1'b1;
+        released_at = cycle;
       end
       begin
         #(4 * RING_PERIOD - 0.5);
@@ -1073,6 +1192,16 @@
       end
     join
     $display("reset_both: both resets at %0.2f ns after random inputs", 300 * clk_period + start);
+
+    // The first status read, shifted in at once, waits for the clear and
+    // shows the block as rst_n leaves it
+    read_status(1'b0, status, busy);
+    $display("reset_both: first status read answered %0d cycles after rst_n: %s",
+             ring.transfer.answered - released_at, describe(status));
+    if (ring.transfer.answered - released_at < CLEAR_CYCLES)
+      fail("reset_both: the first status read was answered before the clear");
+    if (status !== 96'h10)
+      fail($sformatf("reset_both: status after both resets is %s", describe(status)));
     sink.ready_percent = 75;
     configure(folder);
     run_phase(folder, 0, 0);
@@ -1155,6 +1284,8 @@
       polls++;
       if (polls > 40)
         fail($sformatf("%s: BIST never set done: %s", label, describe(status)));
+      if (busy > AT_ONCE)
+        fail($sformatf("%s: a status read polling for done took %0d ring cycles", label, busy));
     end
     $display("bist_fault: %s: %s", label, describe(status));
     if (status[2] || status[33:16] != expected)
@@ -1163,6 +1294,9 @@
 
   // Fail bit 4L + m for lane L and macro m, 16 and 17 for the images
   task automatic run_bist_fault();
+    logic [95:0] status;
+    int busy;
+    longint served;
     power_on();
 
     // A stuck bit, found by every read of its word
@@ -1189,6 +1323,20 @@
     // With the faults gone every fail bit must clear
     sif_tb_faults::clear();
     run_bist("no fault", 18'h00000);
+
+    // A status read whose update falls about 130 cycles into the clear after
+    // BIST, which drops the distributor's cleared flag again, must still be
+    // answered at once, with done set and the block not yet idle
+    ring.command(96'd2, status, busy);
+    served = ring.transfer.answered;
+    while (cycle < served + BIST_CYCLES + CLEAR_CYCLES / 4 - longint'(96 * RING_PERIOD / clk_period))
+      @(negedge clk);
+    read_status(1'b0, status, busy);
+    $display("bist_fault: status read in the clear after BIST answered after %0d ring cycles: %s", busy, describe(status));
+    if (busy > AT_ONCE)
+      fail($sformatf("bist_fault: a status read in the clear after BIST took %0d ring cycles", busy));
+    if (!status[1] || status[2] || status[4])
+      fail($sformatf("bist_fault: the status read did not fall into the clear after BIST: %s", describe(status)));
   endtask
 
   // Test selection
@@ -1204,7 +1352,7 @@
     beat_waiting = 1'b0;
     reset_low = 1'b0;
     response_throttled = 1'bx;
-    restarts.push_back('{from: 0, earliest: 0, latest: NEVER, core_reset: 1'b0});
+    restarts.push_back('{from: 0, earliest: 0, latest: NEVER});
     rst_n = 1'b1;
     ring_rst_n = 1'b1;
     if (!$value$plusargs("test=%s", test))
@@ -1214,6 +1362,7 @@
     case (test)
       "workload": watchdog_us = 600;
       "reset_ring": watchdog_us = 1500;
+      "reset_core": watchdog_us = 2000;
       "saturate": watchdog_us = 1000;
       default: watchdog_us = 800;
     endcase
diff -ru a/tb/sif_tb_echo_source.sv b/tb/sif_tb_echo_source.sv
--- a/tb/sif_tb_echo_source.sv
+++ b/tb/sif_tb_echo_source.sv
@@ -19,6 +19,7 @@
   longint accepted [0:MAX_BEATS-1];
   int count;
   int sent;
+  int errors;
   int hold_beat;
   bit released;
   bit halt;
@@ -35,6 +36,7 @@
     echo_tuser = 1'b0;
     count = 0;
     sent = 0;
+    errors = 0;
     hold_beat = -1;
     released = 1'b0;
   end
@@ -52,8 +54,10 @@
     file[0] = '0;
     $readmemh({folder, "/stream.hex"}, file);
     beats_in_file = int'(file[0]);
-    if (beats_in_file <= 0 || count + beats_in_file > MAX_BEATS)
+    if (beats_in_file <= 0 || count + beats_in_file > MAX_BEATS) begin
+      errors++;
       $display("echo source: %s/stream.hex holds %0d beats, which do not fit", folder, beats_in_file);
+    end
     for (int index = 0; index < beats_in_file && count < MAX_BEATS; index++) begin
       beats[count] = file[index + 1];
       count++;
@@ -65,6 +69,13 @@
     append(folder);
   endtask
 
+  // Keeps the first beats and sets tlast on the last of them, so that a ping
+  // cut inside its samples is aborted
+  task automatic cut(input int kept);
+    count = kept;
+    beats[kept - 1][128] = 1'b1;
+  endtask
+
   // Playback, called at a falling edge of clk
   task automatic play(input int first, input int last);
     for (int index = first; index < last && !halt; index++) begin
diff -ru a/tb/sif_tb_ring_host.sv b/tb/sif_tb_ring_host.sv
--- a/tb/sif_tb_ring_host.sv
+++ b/tb/sif_tb_ring_host.sv
@@ -162,17 +162,26 @@
     collect(response);
   endtask
 
-  // A request that is shifted in and started, with no wait for its end
-  task automatic start(input logic [WORD-1:0] request);
-    logic [WORD-1:0] previous;
+  // A request that is shifted in and started, with no wait for its end.
+  // A response that waits in the ring is read out on the way and kept.
+  task automatic start_behind(input logic [WORD-1:0] request, output logic [WORD-1:0] previous);
     int waited;
     wait_ready(waited);
     shift(request, previous);
+    if (pending)
+      keep(previous);
+    else
+      previous = 'x;
     transfer.request = request;
     update();
     pending = 1'b0;
   endtask
 
+  task automatic start(input logic [WORD-1:0] request);
+    logic [WORD-1:0] previous;
+    start_behind(request, previous);
+  endtask
+
   // The end of a transfer that start began
   task automatic finish(output logic [WORD-1:0] response, output int busy);
     wait_ready(busy);
