// Distributor: checks the framing of the echo stream and sends every beat of
// an admitted ping down the echo chain. A ping is admitted at its header
// beat 0 when every lane has a credit and the view FIFO has room. A broken
// ping is replaced by an abort beat, and a header beat that arrives in place
// of a sample beat or while discarding waits in the stash until it can be
// admitted. Configuration beats are sent while admission is held. The
// framing is worked out from registered state for every value of the late
// echo_tvalid, echo_tuser and echo_tlast, which only pick the outcome.
module sif_distributor
  import sif_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  input  logic [127:0] echo_tdata,
  input  logic         echo_tvalid,
  output logic         echo_tready,
  input  logic         echo_tlast,
  input  logic         echo_tuser,

  output logic         ech_valid,
  output logic [2:0]   ech_kind,
  output logic [127:0] ech_data,

  input  logic [3:0]   ping_done,

  output logic         view_write,
  output logic [15:0]  view_weight,
  output logic [15:0]  view_number,
  output logic         view_image_last,
  input  logic         view_popped,

  input  logic         hold_request,
  output logic         admission_held,
  input  logic         config_send,
  input  logic [17:0]  x0,
  input  logic [17:0]  y0,
  input  logic [15:0]  pitch,
  input  logic [15:0]  phase_step,
  input  logic         bist_start,
  input  logic         bist_running,
  output logic         idle,
  output logic         cleared,

  input  logic         error_clear,
  output logic         error_flag,
  output logic [7:0]   abort_count,
  output logic         stream_throttled
);

  typedef enum logic [1:0] {
    EXPECT_HEADER0,
    EXPECT_HEADER1,
    EXPECT_SAMPLE,
    DISCARD
  } state_t;

  state_t       state;
  logic [6:0]   sample_count;
  logic         accept;
  logic         view_last;
  logic         image_last;
  logic         image_open;
  logic [3:0]   credit [LANES];
  logic         credits_full;
  logic         credits_available;
  logic         stopped;
  logic         admit_ok;
  logic [2:0]   quiet_count;
  logic [2:0]   views_held;
  logic         view_freed;

  logic         stash_valid;
  logic [127:0] stash;
  logic         stash_clk;

  // Outcome of one cycle's framing
  typedef struct packed {
    state_t      state_next;
    logic        send;
    logic [2:0]  send_kind;
    logic        send_abort;
    logic        admit;
    logic        stash_load;
    logic        abort;
    logic        rewind;
    logic        commit;
    logic        error_event;
    logic        close_view;
    logic        ready_next;
    logic        held_next;
  } frame_t;

  localparam int NO_BEAT = 4;

  frame_t       frames [5];
  frame_t       frame;
  logic         send;
  logic [2:0]   send_kind;
  logic [127:0] beat_data;
  logic [1:0]   abort_data;
  logic [127:0] send_data;
  logic         data_clk;
  logic         admit;
  logic         throttle;
  logic         take_stash;
  logic         stash_load;
  logic         abort;
  logic         rewind;
  logic         commit;
  logic         close_view;
  logic         error_event;
  logic [3:0]   credit_kept [LANES];
  logic [2:0]   views_kept;

  assign accept = echo_tvalid & echo_tready;

  // Admission
  always_comb begin
    credits_full = 1'b1;
    credits_available = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      credits_full &= credit[lane] == 4'd8;
      credits_available &= credit[lane] != 4'd0;
    end
  end

  // A pending write or BIST start closes admission at the first image
  // boundary that the stream reaches.
  assign stopped = ~cleared | bist_running | (hold_request & ~image_open);
  assign admit_ok = ~stopped & credits_available & (views_held != 3'd4 | view_freed);

  // Framing. Entries 0 to 3 take a beat with {echo_tuser, echo_tlast} equal
  // to their index if ready is high, and entry NO_BEAT takes none. A
  // configuration beat or the stash goes first in every entry.
  always_comb begin
    for (int entry = 0; entry < 5; entry++) begin
      logic   beat;
      logic   user;
      logic   last;
      frame_t outcome;

      beat = entry != NO_BEAT && echo_tready;
      user = entry[1];
      last = entry[0];
      outcome = '0;
      outcome.state_next = state;
      outcome.send_kind = KIND_SAMPLE;

      // A configuration beat is sent only while admission is held, so it never
      // meets a beat from the stream or the stash.
      if (config_send) begin
        outcome.send = 1'b1;
        outcome.send_kind = KIND_CONFIG;
      end else if (stash_valid) begin
        if (admit_ok) begin
          outcome.admit = 1'b1;
          outcome.send = 1'b1;
          outcome.send_kind = KIND_HEADER0;
          outcome.state_next = EXPECT_HEADER1;
        end
      end else if (beat) begin
        case (state)
          EXPECT_HEADER0, DISCARD: begin
            if (!user) begin
              // Discarding after an abort is expected and is no new error.
              outcome.error_event = state == EXPECT_HEADER0;
            end else if (last) begin
              // Nothing of this ping has left, so the lanes need no abort beat.
              outcome.abort = 1'b1;
              outcome.state_next = DISCARD;
            end else if (state == EXPECT_HEADER0 || admit_ok) begin
              outcome.admit = 1'b1;
              outcome.send = 1'b1;
              outcome.send_kind = KIND_HEADER0;
              outcome.state_next = EXPECT_HEADER1;
            end else begin
              outcome.stash_load = 1'b1;
              outcome.state_next = EXPECT_HEADER0;
            end
          end

          EXPECT_HEADER1: begin
            outcome.send = 1'b1;
            if (user && !last) begin
              outcome.send_kind = KIND_HEADER1;
              outcome.state_next = EXPECT_SAMPLE;
            end else begin
              outcome.abort = 1'b1;
              outcome.rewind = 1'b1;
              outcome.send_kind = KIND_ABORT;
              outcome.send_abort = 1'b1;
              outcome.state_next = DISCARD;
            end
          end

          default: begin
            outcome.send = 1'b1;
            if (!user && last == (sample_count == 7'd127)) begin
              outcome.send_kind = last ? KIND_LAST : KIND_SAMPLE;
              outcome.commit = last;
              if (last) begin
                outcome.state_next = EXPECT_HEADER0;
              end
            end else begin
              // With view_last the lanes commit an empty ping.
              outcome.abort = 1'b1;
              outcome.rewind = ~view_last;
              outcome.send_kind = KIND_ABORT;
              outcome.send_abort = 1'b1;
              if (user && !last) begin
                outcome.stash_load = 1'b1;
                outcome.state_next = EXPECT_HEADER0;
              end else if (last && !user) begin
                outcome.state_next = EXPECT_HEADER0;
              end else begin
                outcome.state_next = DISCARD;
              end
            end
          end
        endcase
      end

      outcome.close_view = (outcome.commit | (outcome.abort & ~outcome.rewind & state == EXPECT_SAMPLE)) & view_last;

      // Ready for the next cycle. Entering header beat 0 leaves one cycle
      // without ready, so that admission is judged on credits and a view FIFO
      // count that include this ping's own updates.
      case (outcome.state_next)
        EXPECT_HEADER1, EXPECT_SAMPLE: begin
          outcome.ready_next = 1'b1;
        end
        DISCARD: begin
          outcome.ready_next = cleared & ~bist_running & ~bist_start;
        end
        default: begin
          outcome.ready_next = state == EXPECT_HEADER0 && !outcome.stash_load && !stash_valid && admit_ok;
        end
      endcase

      outcome.held_next = hold_request & ~image_open & ~outcome.close_view & (outcome.state_next == EXPECT_HEADER0 || outcome.state_next == DISCARD) & ~outcome.send;
      frames[entry] = outcome;
    end
  end

  // Late pick
  assign frame = echo_tvalid ? frames[{echo_tuser, echo_tlast}] : frames[NO_BEAT];

  assign send = frame.send;
  assign send_kind = frame.send_kind;
  assign admit = frame.admit;
  assign stash_load = frame.stash_load;
  assign abort = frame.abort;
  assign rewind = frame.rewind;
  assign commit = frame.commit;
  assign error_event = frame.error_event;
  assign close_view = frame.close_view;
  assign take_stash = ~config_send & stash_valid & admit_ok;

  // Beat data. An abort beat carries its two view flags, which are 0 after
  // header beat 1. The lanes read nothing else of an abort beat, so the rest
  // of it is left as it comes and the late abort decision reaches the flags
  // alone.
  always_comb begin
    beat_data = echo_tdata;
    if (config_send) begin
      beat_data = '0;
      beat_data[CFG_X0_LSB +: COORD_WIDTH] = x0;
      beat_data[CFG_Y0_LSB +: COORD_WIDTH] = y0;
      beat_data[CFG_PITCH_LSB +: PITCH_WIDTH] = pitch;
      beat_data[CFG_PHASE_STEP_LSB +: PHASE_STEP_WIDTH] = phase_step;
    end else if (stash_valid) begin
      beat_data = stash;
    end

    abort_data = '0;
    if (state == EXPECT_SAMPLE) begin
      abort_data[ABORT_VIEW_LAST_BIT] = view_last;
      abort_data[ABORT_IMAGE_LAST_BIT] = image_last;
    end
  end

  assign send_data = {beat_data[127:2], frame.send_abort ? abort_data[1:0] : beat_data[1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= EXPECT_HEADER0;
      sample_count <= '0;
      view_last <= 1'b0;
      image_last <= 1'b0;
      image_open <= 1'b0;
      view_write <= 1'b0;
      stash_valid <= 1'b0;
    end else begin
      state <= frame.state_next;

      if (state == EXPECT_HEADER1) begin
        sample_count <= '0;
      end else if (accept && state == EXPECT_SAMPLE) begin
        sample_count <= sample_count + 7'd1;
      end

      if (accept && state == EXPECT_HEADER1) begin
        view_last <= echo_tdata[HDR1_VIEW_LAST_BIT] | echo_tdata[HDR1_IMAGE_LAST_BIT];
        image_last <= echo_tdata[HDR1_IMAGE_LAST_BIT];
      end

      if (close_view) begin
        image_open <= ~image_last;
      end else if (commit) begin
        image_open <= 1'b1;
      end

      view_write <= close_view;

      if (stash_load) begin
        stash_valid <= 1'b1;
      end else if (take_stash) begin
        stash_valid <= 1'b0;
      end
    end
  end

  // View FIFO entry: weight and view number of the ping that closes the view.
  // They are taken from header beat 0 on the chain, a cycle after its
  // admission, so that the late admission drives none of them. The view
  // closes two cycles after admission at the earliest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_weight <= '0;
      view_number <= '0;
      view_image_last <= 1'b0;
    end else begin
      if (ech_valid && ech_kind == KIND_HEADER0) begin
        view_number <= ech_data[HDR0_VIEW_LSB +: VIEW_WIDTH];
        view_weight <= ech_data[HDR0_WEIGHT_LSB +: WEIGHT_WIDTH];
      end
      if (close_view) begin
        view_image_last <= image_last;
      end
    end
  end

  // View FIFO entries in use, counted here because the combiner's count is
  // across the die. An entry is taken at the close of its view, before the
  // combiner has written it, and is free again one cycle after the combiner's
  // own count has dropped, once the pop pulse has crossed between two
  // registers.
  assign views_kept = views_held - {2'b0, view_freed};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_freed <= 1'b0;
      views_held <= '0;
    end else begin
      view_freed <= view_popped;
      views_held <= close_view ? views_kept + 3'd1 : views_kept;
    end
  end

  // Stash
  sif_clock_gate stash_gate (
    .clk         (clk),
    .enable      (stash_load),
    .test_enable (scan_mode),
    .gated_clk   (stash_clk)
  );

  always_ff @(posedge stash_clk or negedge rst_n) begin
    if (!rst_n) begin
      stash <= '0;
    end else begin
      stash <= echo_tdata;
    end
  end

  // Credits. A rewind and an admission never meet in one cycle.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      credit_kept[lane] = credit[lane] + {3'b0, ping_done[lane]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        credit[lane] <= '0;
      end
      cleared <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (bist_start) begin
          credit[lane] <= '0;
        end else if (rewind) begin
          credit[lane] <= credit_kept[lane] + 4'd1;
        end else if (admit) begin
          credit[lane] <= credit_kept[lane] - 4'd1;
        end else begin
          credit[lane] <= credit_kept[lane];
        end
      end

      if (bist_start) begin
        cleared <= 1'b0;
      end else if (credits_full) begin
        cleared <= 1'b1;
      end
    end
  end

  // Ready and admission hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_tready <= 1'b0;
      admission_held <= 1'b0;
    end else begin
      echo_tready <= frame.ready_next;
      admission_held <= frame.held_next;
    end
  end

  // Echo chain output
  sif_clock_gate data_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      ech_data <= '0;
    end else begin
      ech_data <= send_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ech_valid <= 1'b0;
      ech_kind <= KIND_HEADER0;
    end else begin
      ech_valid <= send;
      ech_kind <= send_kind;
    end
  end

  // The lanes act on a beat a few cycles after it leaves, so the block counts
  // as idle only once the chain has been quiet for seven cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 3'd7;
    end else if (send) begin
      quiet_count <= '0;
    end else if (quiet_count != 3'd7) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  assign idle = (state == EXPECT_HEADER0 || state == DISCARD) & credits_full & ~image_open & quiet_count == 3'd7;

  // Stream throttled flag. The cycle without ready ahead of every header beat
  // 0 is part of normal streaming, so only a beat that also waits in the next
  // cycle sets the flag. No beat is taken while ready is low, so the next
  // ready is the one without a beat, and only echo_tvalid is late here.
  assign throttle = echo_tvalid & ~echo_tready & ~frames[NO_BEAT].ready_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_throttled <= 1'b0;
    end else if (error_clear) begin
      stream_throttled <= throttle;
    end else if (throttle) begin
      stream_throttled <= 1'b1;
    end
  end

  // Error flag and abort counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
      abort_count <= '0;
    end else begin
      if (error_clear) begin
        error_flag <= error_event | abort;
        abort_count <= {7'b0, abort};
      end else begin
        if (error_event || abort) begin
          error_flag <= 1'b1;
        end
        if (abort && abort_count != 8'd255) begin
          abort_count <= abort_count + 8'd1;
        end
      end
    end
  end

endmodule
