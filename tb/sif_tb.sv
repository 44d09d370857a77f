// Self-checking top-level testbench of the image former
`timescale 1ns/1ps

module sif_tb;

  localparam real RING_PERIOD = 40.0;
  localparam string CASES = "tests/cases";
  localparam int PING_BEATS = 130;
  localparam longint CLEAR_CYCLES = 520;
  localparam longint BIST_CYCLES = 5120;
  localparam int AT_ONCE = 16;
  localparam int FULL_WAIT = 16;
  localparam int FULL_PING = 272;
  localparam longint BIST_ENTRY_EXIT = 4;
  localparam longint ADMIT_MARGIN = 100;

  // Clocks
  real clk_period;
  logic clk;
  logic ring_clk;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.695;
    clk = 1'b0;
    forever #(clk_period / 2) clk = ~clk;
  end

  // The ring clock starts at an odd phase, so its edges walk across those of clk
  initial begin
    ring_clk = 1'b0;
    #(7.31);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Design
  logic         rst_n;
  logic         ring_rst_n;
  logic [127:0] echo_tdata;
  logic         echo_tvalid;
  logic         echo_tready;
  logic         echo_tlast;
  logic         echo_tuser;
  logic [31:0]  img_tdata;
  logic         img_tvalid;
  logic         img_tready;
  logic         img_tlast;
  logic         img_tuser;
  logic         ring_din;
  logic         ring_en;
  logic         ring_upd;
  logic         ring_dout;
  logic         scan_en;
  logic         scan_mode;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  sif dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .echo_tdata  (echo_tdata),
    .echo_tvalid (echo_tvalid),
    .echo_tready (echo_tready),
    .echo_tlast  (echo_tlast),
    .echo_tuser  (echo_tuser),
    .img_tdata   (img_tdata),
    .img_tvalid  (img_tvalid),
    .img_tready  (img_tready),
    .img_tlast   (img_tlast),
    .img_tuser   (img_tuser),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_din    (ring_din),
    .ring_en     (ring_en),
    .ring_upd    (ring_upd),
    .ring_dout   (ring_dout),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  sif_tb_echo_source source (
    .clk         (clk),
    .cycle       (cycle),
    .echo_tready (echo_tready),
    .echo_tdata  (echo_tdata),
    .echo_tvalid (echo_tvalid),
    .echo_tlast  (echo_tlast),
    .echo_tuser  (echo_tuser)
  );

  sif_tb_image_sink sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .img_tdata  (img_tdata),
    .img_tvalid (img_tvalid),
    .img_tlast  (img_tlast),
    .img_tuser  (img_tuser),
    .img_tready (img_tready)
  );

  sif_tb_ring_host ring (
    .ring_clk  (ring_clk),
    .cycle     (cycle),
    .ring_dout (ring_dout),
    .ring_din  (ring_din),
    .ring_en   (ring_en),
    .ring_upd  (ring_upd)
  );

  // Verdict
  bit armed;

  // The caller never resumes, since the simulation ends with this time step
  task automatic fail(input string text);
    $display("BENCH FAIL: %s", text);
    $finish;
    @(posedge clk);
  endtask

  // Outputs in reset are judged from the second edge of the reset on, since
  // a synchronizer that starts at 0 in simulation passes on no falling edge.
  bit core_reset_seen;
  bit ring_reset_seen;

  always @(posedge clk) begin
    if (sink.errors != 0)
      fail("the image stream differs from the model or breaks its rules");
    if (ring.errors != 0)
      fail("the ring broke its protocol");
    if (source.errors != 0)
      fail("the echo source could not read its vectors");
    if (armed && core_reset_seen && !rst_n && echo_tready !== 1'b0)
      fail("echo_tready is not low during rst_n");
    if (armed && rst_n && echo_tready === 1'bx)
      fail("echo_tready is unknown");
    core_reset_seen <= !rst_n;
  end

  always @(posedge ring_clk) begin
    if (armed && ring_reset_seen && !ring_rst_n && ring_dout !== 1'b1)
      fail("ring_dout is not 1 during ring_rst_n");
    ring_reset_seen <= !ring_rst_n;
  end

  // Stream throttled (response bit 5), predicted at the ports. A beat that
  // waits at an edge sets the flag only if echo_tready stays low after that
  // edge, so each edge is judged at the next one. Index k of throttled_before
  // counts the edges before edge k that set the flag.
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  longint throttled_before [$];
  longint short_waits;
  bit beat_waiting;
  bit reset_low;

  // Edges from which the flag counts again after rst_n or command 3, at the
  // earliest and at the latest. The restart in effect for a capture at edge c
  // is the last one from c or before.
  typedef struct packed {
    longint from;
    longint earliest;
    longint latest;
  } restart_t;

  restart_t restarts [$];

  // The last judged response and its prediction
  logic        response_throttled;
  bit          predicted_low;
  bit          predicted_high;
  longint      capture_first;
  longint      capture_last;

  always @(posedge clk) begin
    bit throttled;
    throttled = beat_waiting && echo_tready === 1'b0;
    if (beat_waiting && echo_tready === 1'b1)
      short_waits++;
    throttled_before.push_back((throttled_before.size() == 0 ? 0 : throttled_before[$]) + longint'(throttled));
    beat_waiting = echo_tvalid === 1'b1 && echo_tready === 1'b0;

    // The core synchronizer releases the distributor two edges after rst_n
    // rises, so the flag can first be set at the third. One edge either side
    // is allowed.
    if (!rst_n) begin
      if (!reset_low)
        restarts.push_back('{from: cycle, earliest: NEVER, latest: NEVER});
      restarts[$].earliest = cycle + 2;
      restarts[$].latest = cycle + 4;
    end
    reset_low = !rst_n;
    check_answers();
  end

  function automatic bit throttled_between(input longint first, input longint last);
    longint judged;
    judged = longint'(throttled_before.size()) - 1;
    if (first < 0)
      first = 0;
    if (last > judged)
      last = judged;
    return last > first && throttled_before[last] != throttled_before[first];
  endfunction

  // Possible values of the flag just before edge capture
  function automatic void flag_range(input longint capture, output bit low, output bit high);
    restart_t restart;
    restart = restarts[0];
    foreach (restarts[index])
      if (restarts[index].from <= capture)
        restart = restarts[index];
    low = throttled_between(restart.latest, capture);
    high = throttled_between(restart.earliest, capture);
  endfunction

  // A response is captured before its answer and at most AT_ONCE ring cycles
  // before it, since that bounds the whole of a status read
  task automatic check_answers();
    logic [95:0] request;
    logic [95:0] response;
    longint updated;
    longint answered;
    while (ring.next_answer(request, response, updated, answered)) begin
      int position;
      capture_last = answered;
      capture_first = answered - longint'(AT_ONCE * RING_PERIOD / clk_period) - 2;
      if (capture_first < updated)
        capture_first = updated;
      predicted_low = 1'b1;
      predicted_high = 1'b0;
      for (longint capture = capture_first; capture <= capture_last; capture++) begin
        bit low;
        bit high;
        flag_range(capture, low, high);
        predicted_low &= low;
        predicted_high |= high;
      end

      response_throttled = response[5];
      if ($isunknown(response_throttled) || predicted_low == predicted_high && response_throttled != predicted_low)
        fail($sformatf("stream throttled reads %b in the response to command %0d, expected %0d from the stream since the last clear",
                       response_throttled, request[1:0], predicted_low));

      // Command 3 restarts the flag at its capture
      if (request[1:0] == 2'd3) begin
        position = restarts.size();
        while (position > 0 && restarts[position - 1].from > capture_first)
          position--;
        restarts.insert(position, '{from: capture_first, earliest: capture_first, latest: capture_last});
      end
    end
  endtask

  // A response that a run relies on must read as expected, and the stream
  // before it must leave no other value possible
  task automatic expect_throttled(input bit expected, input string situation);
    check_answers();
    if (response_throttled !== expected)
      fail($sformatf("%s: stream throttled reads %b, expected %0d", situation, response_throttled, expected));
    if (predicted_low != expected || predicted_high != expected)
      fail($sformatf("%s: the stream did not fix stream throttled at %0d", situation, expected));
  endtask

  // Every edge at which the last response may have been captured set the flag
  task automatic expect_throttled_capture(input string situation);
    check_answers();
    if (throttled_before[capture_last + 1] - throttled_before[capture_first] != capture_last + 1 - capture_first)
      fail($sformatf("%s: a beat did not wait at every edge from %0d to %0d", situation, capture_first, capture_last));
  endtask

  // Resets
  task automatic power_on();
    #(1.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(1.0);
    armed = 1'b1;
    sink.armed = 1'b1;
    #(5 * RING_PERIOD);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // Called at a falling edge of clk, returns at the one where rst_n rises
  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input real length);
    ring_rst_n = 1'b0;
    ring.pending = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
  endtask

  // Ring words
  logic [31:0] config_words [0:3];
  logic [15:0] status_words [0:4];
  logic [31:0] repeat_words [0:0];

  function automatic logic [95:0] write_request();
    logic [95:0] word;
    word = '0;
    word[1:0] = 2'd1;
    word[25:8] = config_words[0][17:0];
    word[49:32] = config_words[1][17:0];
    word[79:64] = config_words[2][15:0];
    word[95:80] = config_words[3][15:0];
    return word;
  endfunction

  function automatic logic [95:0] read_request(input bit clear);
    return {94'd0, clear, clear};
  endfunction

  function automatic string describe(input logic [95:0] status);
    return $sformatf("done %0d running %0d error %0d idle %0d throttled %0d aborts %0d fails %05h images %0d views %0d last view %04h",
                     status[1], status[2], status[3], status[4], status[5], status[15:8], status[33:16],
                     status[63:48], status[79:64], status[95:80]);
  endfunction

  task automatic read_config(input string folder);
    $readmemh({folder, "/config.hex"}, config_words);
  endtask

  task automatic configure(input string folder);
    logic [95:0] response;
    int busy;
    read_config(folder);
    ring.command(write_request(), response, busy);
    $display("configuration of %s written, served after %0d ring cycles", folder, busy);
  endtask

  task automatic read_status(input bit clear, output logic [95:0] response, output int busy);
    ring.command(read_request(clear), response, busy);
  endtask

  // Counters against the model, with views and images offset by what earlier
  // phases of the run added
  task automatic check_counts(input logic [95:0] status, input string folder, input int views_before,
                              input int images_before);
    $readmemh({folder, "/status.hex"}, status_words);
    if (status[15:8] != status_words[0][7:0] || status[3] != status_words[1][0]
        || status[79:64] != 16'(views_before + int'(status_words[2]))
        || status[63:48] != 16'(images_before + int'(status_words[3]))
        || status[95:80] != status_words[4])
      fail($sformatf("status is %s, expected aborts %0d error %0d views %0d images %0d last view %04h",
                     describe(status), status_words[0], status_words[1], views_before + status_words[2],
                     images_before + status_words[3], status_words[4]));
  endtask

  logic [95:0] final_status;

  task automatic check_final(input string folder, input int views_before, input int images_before);
    logic [95:0] status;
    int busy;
    read_status(1'b0, status, busy);
    final_status = status;
    $display("status %s", describe(status));
    check_counts(status, folder, views_before, images_before);
    if (!status[4])
      fail("the block is not idle after its last image");
    if (status[33:16] != 0 || status[2])
      fail("BIST fail bits or BIST running set without a BIST");
  endtask

  // Traffic
  task automatic wait_images(input int count);
    while (sink.received < count)
      @(negedge clk);
  endtask

  task automatic run_phase(input string folder, input int views_before, input int images_before);
    source.load(folder);
    sink.load(folder);
    @(negedge clk);
    source.play_all();
    wait_images(sink.expected_images);
    $display("%s: %0d beats sent, %0d images equal to the model", folder, source.count, sink.received);
    check_final(folder, views_before, images_before);
  endtask

  // Once eight pings wait in the lanes, header beat 0 of the next ping is
  // taken when the last lane returns a credit on ping_done, that is when the
  // echo fetch has issued the last read of the oldest ping in all four
  // lanes. Two such handshakes in a row, both after a long wait, are
  // therefore as far apart as two ping completions, as long as the delay
  // from the credit to echo_tready is the same every time.
  task automatic ping_intervals(input int first, input int last, output int measured,
                                output int shortest, output int longest);
    longest = 0;
    shortest = 1 << 30;
    measured = 0;
    for (int ping = first + 1; ping < last; ping++) begin
      int here;
      int prior;
      here = ping * PING_BEATS;
      prior = here - PING_BEATS;
      if (source.accepted[here] >= source.offered[here] + FULL_WAIT
          && source.accepted[prior] >= source.offered[prior] + FULL_WAIT) begin
        int interval;
        interval = int'(source.accepted[here] - source.accepted[prior]);
        measured++;
        if (interval > longest)
          longest = interval;
        if (interval < shortest)
          shortest = interval;
      end
    end
  endtask

  // Runs
  task automatic run_workload();
    string folder;
    int longest;
    int shortest;
    int measured;
    folder = {CASES, "/workload/survey"};
    power_on();
    configure(folder);
    source.load(folder);
    sink.load(folder);
    @(negedge clk);
    source.play_all();
    wait_images(1);
    $display("workload: image out %0d cycles after the last beat", sink.last_pixel[0] - source.accepted[source.count - 1]);
    check_final(folder, 0, 0);
    expect_throttled(1'b1, "workload: header beats waited for credits");

    ping_intervals(0, source.count / PING_BEATS, measured, shortest, longest);
    if (measured < 24)
      fail($sformatf("only %0d ping intervals were taken at a full ping buffer", measured));
    $display("workload: %0d ping intervals at a full buffer, %0d to %0d cycles", measured, shortest, longest);
    $display("FIGURE ping_cycles %0d", longest);
    if (longest > FULL_PING)
      fail($sformatf("a ping at full footprint took %0d cycles, over %0d", longest, FULL_PING));
    // The first view drains during the second, and a full ping that makes
    // room for 16 drain reads takes exactly 272 cycles
    if (longest < FULL_PING)
      fail($sformatf("no ping at full footprint took %0d cycles while a drain ran, so no drain read was issued inside a ping",
                     FULL_PING));
  endtask

  task automatic run_footprint();
    string folder;
    string edges;
    folder = {CASES, "/footprint/survey"};
    edges = {CASES, "/footprint/edges"};
    power_on();
    configure(folder);
    sink.ready_percent = 80;
    run_phase(folder, 0, 0);

    // Drain and slot-switch edges on a grid of 8,500 u
    configure(edges);
    run_phase(edges, 0, 0);
  endtask

  task automatic run_saturate();
    string long_view;
    string close;
    int pings;
    longint waits;
    long_view = {CASES, "/saturate/long_view"};
    close = {CASES, "/saturate/close"};
    power_on();
    configure(long_view);
    $readmemh({long_view, "/repeat.hex"}, repeat_words);
    source.load(long_view);
    sink.load(close);
    pings = int'(repeat_words[0]) * source.count / PING_BEATS;
    waits = short_waits;
    @(negedge clk);
    for (int round = 0; round < int'(repeat_words[0]); round++)
      source.play_all();
    source.load(close);
    source.play_all();
    pings += source.count / PING_BEATS;
    wait_images(1);
    $display("saturate: %0d pings in one view, image equal to the model", pings);
    check_final(close, 0, 0);

    // Back to back with free credits, every header beat 0 after the first
    // meets the one cycle without ready, which must leave the flag clear
    $display("saturate: %0d header beats waited one cycle", short_waits - waits);
    if (short_waits - waits < longint'(pings - 1))
      fail($sformatf("only %0d of %0d header beats met the cycle without ready", short_waits - waits, pings - 1));
    expect_throttled(1'b0, "saturate: back-to-back pings with free credits");
  endtask

  task automatic run_framing();
    string stray;
    string errors_a;
    string errors_b;
    string storm;
    logic [95:0] status;
    int busy;
    int hold;
    stray = {CASES, "/framing/stray"};
    errors_a = {CASES, "/framing/errors_a"};
    errors_b = {CASES, "/framing/errors_b"};
    storm = {CASES, "/framing/abort_storm"};
    power_on();
    configure(stray);
    sink.ready_percent = 70;

    // A stray beat sets the flag alone, and command 3 answers, then clears
    source.load(stray);
    sink.load(stray);
    @(negedge clk);
    source.play_all();
    wait_images(1);
    read_status(1'b1, status, busy);
    $display("after a stray beat: %s", describe(status));
    check_counts(status, stray, 0, 0);
    read_status(1'b0, status, busy);
    if (status[3] || status[15:8] != 0)
      fail($sformatf("command 3 did not clear the error flag and abort count: %s", describe(status)));

    // Every framing error, ten bad pings in a row and aborted pings with
    // flags. A write is requested before a ping that is aborted with
    // image_last, so admission must close after that ping and the next
    // header, which comes while the rest of the broken ping is discarded,
    // must wait for the write.
    source.load(errors_a);
    hold = source.count - PING_BEATS;
    source.hold_beat = hold;
    source.append(errors_b);
    sink.load(errors_a);
    sink.append(errors_b);
    fork
      begin
        @(negedge clk);
        source.play_all();
      end
    join_none
    while (source.sent < hold)
      @(negedge clk);
    read_config(errors_b);
    ring.start(write_request());
    #(10 * clk_period);
    source.released = 1'b1;
    ring.finish(status, busy);
    $display("framing: write served after %0d ring cycles: %s", busy, describe(status));
    wait_images(sink.expected_images);
    while (source.sent < source.count)
      @(negedge clk);
    $display("after the framing errors: %0d images equal to the model", sink.received);
    check_final(errors_b, 0, 0);

    // The abort counter saturates
    source.load(storm);
    sink.load(storm);
    @(negedge clk);
    source.play_all();
    wait_images(1);
    read_status(1'b1, status, busy);
    $display("after %0d aborts: %s", 260, describe(status));
    check_counts(status, storm, 0, 0);
    read_status(1'b0, status, busy);
    if (status[3] || status[15:8] != 0)
      fail($sformatf("command 3 did not clear the error flag and abort count: %s", describe(status)));
  endtask

  task automatic run_backpressure();
    string folder;
    int quiet;
    int last_sent;
    longint held;
    folder = {CASES, "/backpressure/survey"};
    power_on();
    configure(folder);
    source.load(folder);
    sink.load(folder);
    sink.hold_low = 1'b1;
    held = cycle;
    fork
      begin
        @(negedge clk);
        source.play_all();
      end
    join_none

    // Hold img_tready low until the echo stream has stopped
    quiet = 0;
    last_sent = 0;
    while (quiet < 3000 || !img_tvalid) begin
      @(negedge clk);
      if (source.sent != last_sent) begin
        last_sent = source.sent;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    $display("backpressure: img_tready low for %0d cycles, the echo stream stopped at beat %0d of %0d",
             cycle - held, source.sent, source.count);
    if (source.sent == source.count)
      fail("the echo stream never stalled, so the backpressure did not reach the lanes");
    sink.hold_low = 1'b0;
    sink.ready_percent = 60;
    wait_images(sink.expected_images);
    while (source.sent < source.count)
      @(negedge clk);
    $display("backpressure: %0d images equal to the model after the release", sink.received);
    check_final(folder, 0, 0);
    expect_throttled(1'b1, "backpressure: header beats waited for credits behind the held image port");
  endtask

  task automatic run_ring();
    string first;
    string second;
    string third;
    string at_idle;
    string bist_discard;
    logic [95:0] status;
    int busy;
    int waited;
    int first_end;
    int second_end;
    longint served;
    first = {CASES, "/ring/before_write"};
    second = {CASES, "/ring/before_bist"};
    third = {CASES, "/ring/after_bist"};
    at_idle = {CASES, "/ring/at_idle"};
    bist_discard = {CASES, "/ring/bist_discard"};
    power_on();

    // A status read in the first ring cycles after the resets
    read_status(1'b0, status, busy);
    $display("ring: first status %s", describe(status));
    if (status[1] || status[2] || status[3] || status[15:8] != 0 || status[33:16] != 0
        || status[63:48] != 0 || status[79:64] != 0)
      fail($sformatf("status after reset is %s", describe(status)));
    configure(first);

    // Three images back to back. A write, then a BIST start, is requested
    // during the first and the second, each before its image_last ping.
    source.load(first);
    first_end = source.count;
    source.append(second);
    second_end = source.count;
    source.append(third);
    sink.load(first);
    sink.append(second);
    sink.append(third);
    sink.ready_percent = 90;
    source.hold_beat = first_end - PING_BEATS;
    fork
      begin
        @(negedge clk);
        source.play_all();
      end
    join_none

    // The status read's update comes with ring_en high
    while (source.sent < PING_BEATS)
      @(negedge clk);
    ring.with_shift = 1'b1;
    read_status(1'b0, status, busy);
    ring.with_shift = 1'b0;
    $display("ring: status during traffic after %0d ring cycles: %s", busy, describe(status));
    if (busy > AT_ONCE || status[4])
      fail("a status read during traffic was not answered at once, or showed idle");
    expect_throttled(1'b0, "ring: back-to-back pings before the write");
    read_config(second);
    ring.start(write_request());
    #(10 * clk_period);
    source.released = 1'b1;
    ring.finish_noisy(status, busy);
    $display("ring: write served after %0d ring cycles, ring_en and ring_upd toggling meanwhile: %s",
             busy, describe(status));
    if (sink.received < 1 || status[63:48] != 1)
      fail("the write was served before the image of its view had left");
    expect_throttled(1'b1, "ring: the next header waited for a write");

    // BIST during the second image
    while (source.sent < first_end + PING_BEATS)
      @(negedge clk);
    if (source.accepted[first_end] <= sink.last_pixel[0])
      fail("a ping was admitted while a write was pending");
    source.released = 1'b0;
    source.hold_beat = second_end - PING_BEATS;
    ring.start(96'd2);
    #(10 * clk_period);
    source.released = 1'b1;
    ring.finish(status, busy);
    served = cycle;
    $display("ring: BIST start served after %0d ring cycles: %s", busy, describe(status));
    if (!status[2] || status[63:48] != 2 || sink.received < 2)
      fail("BIST start was served before the image had left, or BIST is not running");
    read_status(1'b0, status, busy);
    $display("ring: during BIST after %0d ring cycles: %s", busy, describe(status));
    if (!status[2] || status[1])
      fail("BIST is not running after its start");
    if (busy > AT_ONCE)
      fail($sformatf("ring: a status read during BIST took %0d ring cycles", busy));

    // Command 3 while a header waits for BIST answers with the flag set, and
    // the wait at the capture edge sets it again
    read_status(1'b1, status, busy);
    $display("ring: command 3 during BIST: %s", describe(status));
    expect_throttled(1'b1, "ring: command 3 during BIST");
    expect_throttled_capture("ring: command 3 during BIST");
    read_status(1'b0, status, busy);
    expect_throttled(1'b1, "ring: status after command 3 during BIST");
    if (!status[2])
      fail("BIST ended before the status read after command 3");

    // A write during BIST waits for the run and the clear
    ring.command(write_request(), status, busy);
    $display("ring: write during BIST served after %0d ring cycles: %s", busy, describe(status));
    if (!status[1] || status[2] || status[33:16] != 0)
      fail($sformatf("BIST did not end with done and no fail bit set: fail bits %05h", status[33:16]));
    check_counts(status, second, 0, 0);

    // Traffic after BIST keeps the written configuration. Its image is held
    // at the port, and a write then waits for it while no image is open.
    sink.hold_low = 1'b1;
    while (!img_tvalid)
      @(negedge clk);
    // The run and the clear have fixed lengths, so the first ping after them
    // must come within a small margin
    if (source.accepted[second_end] < sink.last_pixel[1] + BIST_CYCLES + CLEAR_CYCLES)
      fail("a ping was admitted before BIST and the accumulator clear had finished");
    if (source.accepted[second_end] > sink.last_pixel[1] + BIST_CYCLES + BIST_ENTRY_EXIT + CLEAR_CYCLES + ADMIT_MARGIN)
      fail("BIST and the accumulator clear took longer than their specified lengths");
    $display("ring: first ping after BIST taken %0d cycles after the image before it",
             source.accepted[second_end] - sink.last_pixel[1]);
    while (source.sent < source.count)
      @(negedge clk);

    // Command 3 with no beat waiting clears the flag
    read_status(1'b1, status, busy);
    expect_throttled(1'b1, "ring: command 3 after BIST");
    read_status(1'b0, status, busy);
    expect_throttled(1'b0, "ring: status after command 3 with no beat waiting");

    read_config(at_idle);
    ring.start(write_request());
    #(4 * RING_PERIOD);
    source.load(at_idle);
    sink.append(at_idle);
    fork
      begin
        @(negedge clk);
        source.play_all();
      end
    join_none
    repeat (2000) @(negedge clk);
    if (source.sent != 0)
      fail("a ping was admitted while a write was pending and no image was open");
    sink.hold_low = 1'b0;
    ring.finish(status, busy);
    $display("ring: write behind a held image served after %0d ring cycles: %s", busy, describe(status));
    expect_throttled(1'b1, "ring: a header waited for a write behind a held image");
    wait_images(4);
    if (source.accepted[0] <= sink.last_pixel[2])
      fail("the ping after the write was admitted before the held image had left");
    $display("ring: %0d images equal to the model, the last one on the grid written before it", sink.received);
    check_final(at_idle, 0, 0);

    // Clear again ahead of the last BIST
    read_status(1'b1, status, busy);
    read_status(1'b0, status, busy);
    expect_throttled(1'b0, "ring: status after command 3 before BIST");

    // BIST requested before a ping that is aborted with image_last runs
    // while the rest of that ping is being discarded. No beat may be taken
    // during the run, and the discard goes on after it.
    source.load(bist_discard);
    sink.load(bist_discard);
    source.hold_beat = PING_BEATS;
    fork
      begin
        @(negedge clk);
        source.play_all();
      end
    join_none
    while (source.sent < PING_BEATS)
      @(negedge clk);
    ring.start(96'd2);
    #(10 * clk_period);
    source.released = 1'b1;
    ring.finish(status, busy);
    served = cycle;
    if (!status[2])
      fail($sformatf("BIST is not running after its start: %s", describe(status)));
    wait_images(sink.expected_images);
    waited = 0;
    for (int index = 2 * PING_BEATS; index < source.count - 2 * PING_BEATS; index++) begin
      if (source.accepted[index] > served && source.accepted[index] < served + BIST_CYCLES - 100)
        fail("a beat was taken while BIST ran");
      if (source.offered[index] < served + BIST_CYCLES - 100 && source.accepted[index] > served + BIST_CYCLES)
        waited++;
    end
    if (waited == 0)
      fail("no discarded beat was offered during the BIST run");
    $display("ring: %0d discarded beats waited for BIST, %0d images equal to the model", waited, sink.received);
    check_final(bist_discard, 0, 0);
    expect_throttled(1'b1, "ring: discarded beats waited for BIST");
  endtask

  task automatic run_reset_core();
    string streaming;
    string cleared;
    string written;
    logic [95:0] status;
    logic [95:0] previous;
    logic [95:0] reference;
    logic [95:0] held;
    logic [95:0] held_base;
    logic [95:0] fresh;
    bit reference_fixed;
    int busy;
    int held_count;
    int fresh_count;
    longint released_at;
    longint cut_at;
    longint answered;
    longint beyond;
    streaming = {CASES, "/reset_core/before_reset"};
    cleared = {CASES, "/reset_core/after_reset"};
    written = {CASES, "/reset_core/after_write"};
    power_on();
    configure(streaming);
    source.load(streaming);
    sink.load(streaming);
    sink.ready_percent = 25;
    fork
      begin
        @(negedge clk);
        source.play_all();
      end
    join_none

    // rst_n alone for its minimum length while an image streams out and pings are in flight
    while (sink.pixel < 200 || sink.received != 0)
      @(negedge clk);
    $display("reset_core: rst_n at pixel %0d of image 0, with beat %0d of %0d sent",
             sink.pixel, source.sent, source.count);
    source.halt = 1'b1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    source.load(cleared);
    sink.load(cleared);
    source.halt = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    released_at = cycle;

    // echo_tvalid is high in the first cycle after the release
    source.play_all();
    if (source.accepted[0] - released_at < CLEAR_CYCLES)
      fail($sformatf("echo_tready rose %0d cycles after rst_n, before the accumulators were clear",
                     source.accepted[0] - released_at));
    $display("reset_core: first beat taken %0d cycles after rst_n", source.accepted[0] - released_at);
    wait_images(1);
    check_final(cleared, 0, 0);
    expect_throttled(1'b1, "reset_core: a beat waited through the clear after rst_n");

    // rst_n in each clk cycle of a status read, from the update to five ring
    // cycles past its answer. An aborted ping ahead of each read puts the
    // error flag and an abort count of 1 into the held word, and the reset
    // clears both, so a new response after the clear (idle alone) never
    // equals the held one, and neither survives a shift by one bit. The ping
    // is the first of after_reset with tlast on its first sample beat.
    source.load(cleared);
    source.cut(3);
    held_base = final_status;
    fresh = 96'h10;
    beyond = longint'($ceil(5 * RING_PERIOD / clk_period));
    held_count = 0;
    fresh_count = 0;
    cut_at = 0;
    answered = 0;
    for (int offset = 0; cut_at - answered < beyond; offset++) begin
      if (offset == 200)
        fail("reset_core: the cut reads never reached five ring cycles past their answer");
      source.play_all();

      // The read that the cut one is judged against, with nothing between them
      ring.issue(read_request(1'b0), previous, busy);
      fork
        begin
          ring.start_behind(read_request(1'b0), reference);
          check_answers();
          reference_fixed = predicted_low == predicted_high;
          held = held_base;
          held[3] = 1'b1;
          held[5] = predicted_low;
          held[15:8] = 8'd1;
          ring.finish(status, busy);
        end
        begin
          wait (ring_upd);
          @(posedge ring_clk);
          @(negedge clk);
          repeat (offset) @(negedge clk);
          cut_at = cycle;
          core_reset(4);
          released_at = cycle;
        end
      join
      answered = ring.transfer.answered;
      if (!reference_fixed)
        fail($sformatf("reset_core: the stream left stream throttled open ahead of the read cut %0d cycles after ring_upd",
                       offset));
      if (reference !== held)
        fail($sformatf("reset_core: status ahead of the read cut %0d cycles after ring_upd is %s, expected %s",
                       offset, describe(reference), describe(held)));

      // The held response, or a new one that waited for the clear
      if (status === held) begin
        held_count++;
      end else if (status === fresh) begin
        fresh_count++;
        if (answered - released_at < CLEAR_CYCLES)
          fail($sformatf("reset_core: the read cut by rst_n %0d cycles after ring_upd was served again %0d cycles after the release, before the clear",
                         offset, answered - released_at));
      end else begin
        fail($sformatf("reset_core: the read cut by rst_n %0d cycles after ring_upd answers %024h (%s), neither the held response %024h nor a new one %024h",
                       offset, status, describe(status), held, fresh));
      end
      $display("reset_core: rst_n %0d cycles after ring_upd, answered %0d cycles after it: %s",
               offset, answered - ring.transfer.updated, status === held ? "held response" : "new response");
      held_base = fresh;
    end
    if (held_count == 0 || fresh_count == 0)
      fail($sformatf("reset_core: the cut reads gave %0d held and %0d new responses, so the cuts missed one side of the acknowledge",
                     held_count, fresh_count));
    read_status(1'b0, status, busy);
    if (status !== fresh)
      fail($sformatf("status after rst_n is %s", describe(status)));
    expect_throttled(1'b0, "reset_core: status after rst_n during status reads");
    $display("reset_core: status reads cut by rst_n in %0d cycles, %0d held and %0d new responses",
             held_count + fresh_count, held_count, fresh_count);

    // A status read that arrives during rst_n is answered after the clear
    source.play_all();
    read_status(1'b0, status, busy);
    @(negedge clk);
    rst_n = 1'b0;
    ring.start(read_request(1'b0));
    @(negedge clk);
    rst_n = 1'b1;
    released_at = cycle;
    ring.finish(status, busy);
    answered = ring.transfer.answered;
    $display("reset_core: status read during rst_n answered %0d cycles after the release: %s",
             answered - released_at, describe(status));
    if (answered - released_at < CLEAR_CYCLES)
      fail($sformatf("reset_core: a status read during rst_n was answered %0d cycles after the release, before the clear",
                     answered - released_at));
    if (answered - released_at > CLEAR_CYCLES + ADMIT_MARGIN)
      fail($sformatf("reset_core: a status read during rst_n was answered %0d cycles after the release, long after the clear",
                     answered - released_at));
    if (status !== fresh)
      fail($sformatf("reset_core: a status read during rst_n answers %s, expected %s", describe(status), describe(fresh)));

    // A write cut by rst_n is served once the core leaves reset
    read_config(written);
    fork
      ring.start(write_request());
      begin
        wait (ring_upd);
        @(posedge ring_clk);
        @(negedge clk);
        core_reset(4);
      end
    join
    ring.finish(status, busy);
    $display("reset_core: write cut by rst_n served after %0d ring cycles", busy);
    run_phase(written, 0, 0);

    // The same write shifted in during rst_n, and header beat 0 offered from
    // the first cycle after it and held through the clear. The write must be
    // served first, so the image uses its grid and not the zero one, on
    // which every pixel of after_write differs.
    read_config(written);
    source.load(written);
    sink.load(written);
    @(negedge clk);
    rst_n = 1'b0;
    ring.start(write_request());
    @(negedge clk);
    rst_n = 1'b1;
    released_at = cycle;
    fork
      source.play_all();
      ring.finish(status, busy);
    join
    answered = ring.transfer.answered;
    $display("reset_core: write during rst_n answered %0d cycles after the release, header beat 0 taken after %0d",
             answered - released_at, source.accepted[0] - released_at);
    if (answered - released_at < CLEAR_CYCLES)
      fail("reset_core: a write during rst_n was served before the clear");
    if (answered > source.accepted[0] + longint'(AT_ONCE * RING_PERIOD / clk_period))
      fail("reset_core: the ping that waited through the clear was admitted ahead of the write during rst_n");
    if (status[79:64] != 0 || status[63:48] != 0)
      fail($sformatf("reset_core: the write during rst_n answers %s, after a view", describe(status)));
    expect_throttled(1'b1, "reset_core: header beat 0 waited through the clear behind a write");
    wait_images(sink.expected_images);
    $display("reset_core: %s: %0d images equal to the model on the written grid", written, sink.received);
    check_final(written, 0, 0);
  endtask

  task automatic run_reset_ring();
    string config_a;
    string config_b;
    string traffic;
    logic [31:0] words [0:1][0:3];
    logic [95:0] status;
    logic [95:0] previous;
    int busy;
    int transfer;
    int current;
    int images;
    bit error_flag;
    longint set_before;
    config_a = {CASES, "/reset_ring/config_a"};
    config_b = {CASES, "/reset_ring/config_b"};
    traffic = {CASES, "/reset_ring/traffic"};
    power_on();
    read_config(config_b);
    words[1] = config_words;
    configure(config_a);
    words[0] = config_words;
    current = 0;
    read_status(1'b0, status, busy);
    transfer = busy;
    $display("reset_ring: a status read at idle takes %0d ring cycles", transfer);
    images = 0;
    error_flag = 1'b0;
    sink.load_either(config_a, config_b);

    for (int offset = -1; offset <= transfer + 2; offset++) begin
      int target;
      target = 1 - current;
      config_words = words[target];

      // A write cut by ring_rst_n, in the shift or in the given cycle after ring_upd
      if (offset < 0) begin
        ring.shift_part(write_request(), 50);
        ring_reset(4 * RING_PERIOD);
      end else begin
        fork
          ring.start(write_request());
          begin
            wait (ring_upd);
            @(posedge ring_clk);
            #(offset * RING_PERIOD + 2.0);
            ring_reset(4 * RING_PERIOD);
          end
        join
        wait (ring_rst_n);
      end

      // A command 3 in the first ring cycle after the release
      ring.issue(read_request(1'b1), previous, busy);
      ring.issue(read_request(1'b0), previous, busy);
      if (previous[3] != error_flag || previous[15:8] != 0 || previous[63:48] != 16'(images))
        fail($sformatf("command 3 after ring_rst_n answered %s", describe(previous)));
      ring.collect(status);
      if (status[3])
        fail("command 3 after ring_rst_n did not clear the error flag");

      // One image, with a status read cut by ring_rst_n during it
      source.load(config_a);
      fork
        begin
          @(negedge clk);
          source.play_all();
        end
        begin
          fork
            ring.start(read_request(1'b0));
            begin
              wait (ring_upd);
              @(posedge ring_clk);
              #((offset < 0 ? 0 : offset) * RING_PERIOD + 2.0);
              ring_reset(4 * RING_PERIOD);
            end
          join
          wait (ring_rst_n);
          read_status(1'b0, status, busy);
          if (status[15:8] != 0 || status[63:48] != 16'(images) && status[63:48] != 16'(images + 1))
            fail($sformatf("status read after ring_rst_n during traffic: %s", describe(status)));
        end
      join
      wait_images(images + 1);
      current = sink.matched[images % 8];
      $display("reset_ring: ring_rst_n %0d cycles after ring_upd: the write was %s",
               offset, current == target ? "applied" : "dropped");
      images++;
      error_flag = 1'b1;
    end

    // Known configuration, then BIST with the first header waiting, so that
    // stream throttled is set before the traffic runs across several ring
    // resets
    read_status(1'b1, status, busy);
    configure(traffic);
    ring.command(96'd2, status, busy);
    if (!status[2])
      fail($sformatf("BIST is not running after its start: %s", describe(status)));
    source.load(traffic);
    sink.load(traffic);
    fork
      begin
        @(negedge clk);
        source.play_all();
      end
      begin
        while (source.sent == 0)
          @(negedge clk);
        set_before = throttled_before[$];
        for (int offset = 0; offset < 4; offset++) begin
          fork
            ring.start(read_request(1'b0));
            begin
              wait (ring_upd);
              @(posedge ring_clk);
              #(offset * RING_PERIOD + 2.0);
              ring_reset(4 * RING_PERIOD);
            end
          join
          wait (ring_rst_n);
        end
      end
    join
    wait_images(sink.expected_images);
    $display("reset_ring: traffic across four ring resets gives the model's image");
    check_final(traffic, images, images);
    expect_throttled(1'b1, "reset_ring: status after ring_rst_n during status reads");
    if (throttled_before[capture_last] != set_before)
      fail("a beat waited after the first ring reset, so the run cannot show that ring_rst_n keeps the flag");
  endtask

  task automatic run_reset_both();
    string folder;
    real start;
    logic [95:0] status;
    int busy;
    longint released_at;
    folder = {CASES, "/reset_both/survey"};

    // Random inputs with neither reset ever asserted
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    sink.ready_percent = 50;
    fork
      source.scramble(300);
      ring.scramble(60);
    join
    start = real'($urandom % 4000) / 100.0;
    #(start);

    // Both resets together, each for its own minimum length
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring.pending = 1'b0;
    #(0.5);
    armed = 1'b1;
    sink.armed = 1'b1;
    fork
      begin
        #(4 * clk_period - 0.5);
        rst_n = 1'b1;
        released_at = cycle;
      end
      begin
        #(4 * RING_PERIOD - 0.5);
        ring_rst_n = 1'b1;
      end
    join
    $display("reset_both: both resets at %0.2f ns after random inputs", 300 * clk_period + start);

    // The first status read, shifted in at once, waits for the clear and
    // shows the block as rst_n leaves it
    read_status(1'b0, status, busy);
    $display("reset_both: first status read answered %0d cycles after rst_n: %s",
             ring.transfer.answered - released_at, describe(status));
    if (ring.transfer.answered - released_at < CLEAR_CYCLES)
      fail("reset_both: the first status read was answered before the clear");
    if (status !== 96'h10)
      fail($sformatf("reset_both: status after both resets is %s", describe(status)));
    sink.ready_percent = 75;
    configure(folder);
    run_phase(folder, 0, 0);
  endtask

  task automatic run_hazards();
    string folder;
    folder = {CASES, "/hazards/survey"};
    power_on();
    configure(folder);
    sink.ready_percent = 85;
    run_phase(folder, 0, 0);
  endtask

  task automatic run_reset_busy();
    string stalled;
    string drained;
    string tested;
    logic [95:0] status;
    int busy;
    int longest;
    int shortest;
    int measured;
    stalled = {CASES, "/reset_busy/stalled"};
    drained = {CASES, "/reset_busy/after_drain"};
    tested = {CASES, "/reset_busy/after_bist"};
    power_on();
    configure(stalled);

    // Both images wait behind img_tready, so the drain of the next view
    // stalls while the lanes issue the two full pings after it. Each view
    // drains at one word every eight cycles behind a held slot switch, and
    // the stall is reached about 6,000 cycles after the first beat.
    source.load(stalled);
    sink.load(stalled);
    sink.hold_low = 1'b1;
    @(negedge clk);
    source.play_all();
    repeat (8000) @(negedge clk);
    if (!img_tvalid || sink.received != 0)
      fail("the first image is not waiting at the image port");
    $display("reset_busy: rst_n with the drain stalled behind two held images");
    core_reset(4);
    sink.hold_low = 1'b0;

    // The first view after the reset has nothing to drain, and the second
    // one's full pings must take at most 272 cycles while the first drains
    configure(drained);
    run_phase(drained, 0, 0);
    ping_intervals(0, source.count / PING_BEATS, measured, shortest, longest);
    $display("reset_busy: %0d ping intervals at a full buffer, %0d to %0d cycles", measured, shortest, longest);
    if (measured < 8)
      fail($sformatf("only %0d ping intervals were taken at a full ping buffer", measured));
    if (longest > FULL_PING)
      fail($sformatf("a ping at full footprint took %0d cycles after the reset, over %0d", longest, FULL_PING));

    // rst_n while March C- holds ones in word 0 of every macro (M1 has
    // written it and M2 has not reached it)
    ring.command(96'd2, status, busy);
    if (!status[2])
      fail($sformatf("BIST is not running after its start: %s", describe(status)));
    repeat (500) @(negedge clk);
    $display("reset_busy: rst_n in the middle of BIST");
    core_reset(4);
    configure(tested);
    run_phase(tested, 0, 0);
  endtask

  // One BIST run over the ring, which must end with exactly the expected fail bits
  task automatic run_bist(input string label, input logic [17:0] expected);
    logic [95:0] status;
    int busy;
    int polls;
    ring.command(96'd2, status, busy);
    if (!status[2])
      fail($sformatf("%s: BIST is not running after its start: %s", label, describe(status)));
    polls = 0;
    while (!status[1]) begin
      read_status(1'b0, status, busy);
      polls++;
      if (polls > 40)
        fail($sformatf("%s: BIST never set done: %s", label, describe(status)));
      if (busy > AT_ONCE)
        fail($sformatf("%s: a status read polling for done took %0d ring cycles", label, busy));
    end
    $display("bist_fault: %s: %s", label, describe(status));
    if (status[2] || status[33:16] != expected)
      fail($sformatf("%s: fail bits %05h, expected %05h", label, status[33:16], expected));
  endtask

  // Fail bit 4L + m for lane L and macro m, 16 and 17 for the images
  task automatic run_bist_fault();
    logic [95:0] status;
    int busy;
    longint served;
    power_on();

    // A stuck bit, found by every read of its word
    sif_tb_faults::plant(0, sif_tb_faults::STUCK, "u_lane1.", ".q_bank.", 'h0a5, 0, 13, 1'b1);
    run_bist("bit 13 of word 0a5 stuck at 1 in the Q accumulator of lane 1", 18'h00080);

    // A write of 0 to word 0c4 sets bit 41 of word 135. In March C- only
    // the last element reads the victim after the aggressor has fallen, so
    // the run fails only if M5 reads every word.
    sif_tb_faults::clear();
    sif_tb_faults::plant(0, sif_tb_faults::COUPLING, "u_image_out.", ".g_image[1].", 'h135, 'h0c4, 41, 1'b1);
    run_bist("coupling from word 0c4 to word 135 in image 1", 18'h20000);

    // A read right after an access to word 2^k - 1 returns that word in
    // place of word 2^k. The pair comes in order only if address bit k is
    // driven as the controller means it, so each lane checks one bit.
    sif_tb_faults::clear();
    sif_tb_faults::plant(0, sif_tb_faults::DECODER, "u_lane0.", ".even_bank.", 'h004, 'h003, 0, 1'b0);
    sif_tb_faults::plant(1, sif_tb_faults::DECODER, "u_lane1.", ".i_bank.", 'h008, 'h007, 0, 1'b0);
    sif_tb_faults::plant(2, sif_tb_faults::DECODER, "u_lane2.", ".odd_bank.", 'h002, 'h001, 0, 1'b0);
    sif_tb_faults::plant(3, sif_tb_faults::DECODER, "u_lane3.", ".q_bank.", 'h010, 'h00f, 0, 1'b0);
    run_bist("decoder faults in four lanes", 18'h08241);

    // With the faults gone every fail bit must clear
    sif_tb_faults::clear();
    run_bist("no fault", 18'h00000);

    // A status read whose update falls about 130 cycles into the clear after
    // BIST, which drops the distributor's cleared flag again, must still be
    // answered at once, with done set and the block not yet idle
    ring.command(96'd2, status, busy);
    served = ring.transfer.answered;
    while (cycle < served + BIST_CYCLES + CLEAR_CYCLES / 4 - longint'(96 * RING_PERIOD / clk_period))
      @(negedge clk);
    read_status(1'b0, status, busy);
    $display("bist_fault: status read in the clear after BIST answered after %0d ring cycles: %s", busy, describe(status));
    if (busy > AT_ONCE)
      fail($sformatf("bist_fault: a status read in the clear after BIST took %0d ring cycles", busy));
    if (!status[1] || status[2] || status[4])
      fail($sformatf("bist_fault: the status read did not fall into the clear after BIST: %s", describe(status)));
  endtask

  // Test selection
  string test;
  longint watchdog_us;

  initial begin
    int seed;
    armed = 1'b0;
    core_reset_seen = 1'b0;
    ring_reset_seen = 1'b0;
    short_waits = 0;
    beat_waiting = 1'b0;
    reset_low = 1'b0;
    response_throttled = 1'bx;
    restarts.push_back('{from: 0, earliest: 0, latest: NEVER});
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    case (test)
      "workload": watchdog_us = 600;
      "reset_ring": watchdog_us = 1500;
      "reset_core": watchdog_us = 2000;
      "saturate": watchdog_us = 1000;
      default: watchdog_us = 800;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0d us", test, watchdog_us));
      end
    join_none
    $display("test %s, clk period %0.3f ns", test, clk_period);
    case (test)
      "workload": run_workload();
      "footprint": run_footprint();
      "saturate": run_saturate();
      "framing": run_framing();
      "backpressure": run_backpressure();
      "ring": run_ring();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "bist_fault": run_bist_fault();
      "hazards": run_hazards();
      "reset_busy": run_reset_busy();
      default: fail($sformatf("no test is named %s", test));
    endcase
    check_answers();
    $display("BENCH PASS");
    $finish;
  end

endmodule
