// Distributor: checks the framing of the echo stream and sends every beat of
// an admitted ping down the echo chain. A ping is admitted at its header
// beat 0 when every lane has a credit and the view FIFO has room. A broken
// ping is replaced by an abort beat, and a header beat that arrives in place
// of a sample beat or while discarding waits in the stash until it can be
// admitted. Configuration beats are sent while admission is held.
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
  state_t       state_next;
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

  logic         send;
  logic [2:0]   send_kind;
  logic [127:0] send_data;
  logic         data_clk;
  logic         admit;
  logic         ready_next;
  logic         throttle;
  logic         take_stash;
  logic         stash_load;
  logic         abort;
  logic         rewind;
  logic         commit;
  logic         close_view;
  logic         error_event;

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

  // Framing
  always_comb begin
    state_next = state;
    send = 1'b0;
    send_kind = KIND_SAMPLE;
    send_data = echo_tdata;
    admit = 1'b0;
    take_stash = 1'b0;
    stash_load = 1'b0;
    abort = 1'b0;
    rewind = 1'b0;
    commit = 1'b0;
    error_event = 1'b0;

    // A configuration beat is sent only while admission is held, so it never
    // meets a beat from the stream or the stash.
    if (config_send) begin
      send = 1'b1;
      send_kind = KIND_CONFIG;
      send_data = '0;
      send_data[CFG_X0_LSB +: COORD_WIDTH] = x0;
      send_data[CFG_Y0_LSB +: COORD_WIDTH] = y0;
      send_data[CFG_PITCH_LSB +: PITCH_WIDTH] = pitch;
      send_data[CFG_PHASE_STEP_LSB +: PHASE_STEP_WIDTH] = phase_step;
    end else if (stash_valid) begin
      if (admit_ok) begin
        take_stash = 1'b1;
        admit = 1'b1;
        send = 1'b1;
        send_kind = KIND_HEADER0;
        send_data = stash;
        state_next = EXPECT_HEADER1;
      end
    end else if (accept) begin
      case (state)
        EXPECT_HEADER0, DISCARD: begin
          if (!echo_tuser) begin
            // Discarding after an abort is expected and is no new error.
            error_event = state == EXPECT_HEADER0;
          end else if (echo_tlast) begin
            // Nothing of this ping has left, so the lanes need no abort beat.
            abort = 1'b1;
            state_next = DISCARD;
          end else if (state == EXPECT_HEADER0 || admit_ok) begin
            admit = 1'b1;
            send = 1'b1;
            send_kind = KIND_HEADER0;
            state_next = EXPECT_HEADER1;
          end else begin
            stash_load = 1'b1;
            state_next = EXPECT_HEADER0;
          end
        end

        EXPECT_HEADER1: begin
          send = 1'b1;
          if (echo_tuser && !echo_tlast) begin
            send_kind = KIND_HEADER1;
            state_next = EXPECT_SAMPLE;
          end else begin
            abort = 1'b1;
            rewind = 1'b1;
            send_kind = KIND_ABORT;
            send_data = '0;
            state_next = DISCARD;
          end
        end

        default: begin
          send = 1'b1;
          if (!echo_tuser && echo_tlast == (sample_count == 7'd127)) begin
            send_kind = echo_tlast ? KIND_LAST : KIND_SAMPLE;
            commit = echo_tlast;
            if (echo_tlast) begin
              state_next = EXPECT_HEADER0;
            end
          end else begin
            // Header beat 1 is complete here, so the abort beat carries its
            // flags, and with view_last the lanes commit an empty ping.
            abort = 1'b1;
            rewind = ~view_last;
            send_kind = KIND_ABORT;
            send_data = '0;
            send_data[ABORT_VIEW_LAST_BIT] = view_last;
            send_data[ABORT_IMAGE_LAST_BIT] = image_last;
            if (echo_tuser && !echo_tlast) begin
              stash_load = 1'b1;
              state_next = EXPECT_HEADER0;
            end else if (echo_tlast && !echo_tuser) begin
              state_next = EXPECT_HEADER0;
            end else begin
              state_next = DISCARD;
            end
          end
        end
      endcase
    end
  end

  assign close_view = (commit | (abort & ~rewind & state == EXPECT_SAMPLE)) & view_last;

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
      state <= state_next;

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

  // View FIFO entry: weight and view number of the ping that closes the view
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_weight <= '0;
      view_number <= '0;
      view_image_last <= 1'b0;
    end else begin
      if (admit) begin
        view_number <= send_data[HDR0_VIEW_LSB +: VIEW_WIDTH];
        view_weight <= send_data[HDR0_WEIGHT_LSB +: WEIGHT_WIDTH];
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_freed <= 1'b0;
      views_held <= '0;
    end else begin
      view_freed <= view_popped;
      views_held <= views_held + {2'b0, close_view} - {2'b0, view_freed};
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

  // Credits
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
        end else begin
          credit[lane] <= credit[lane] + {3'b0, ping_done[lane]} + {3'b0, rewind} - {3'b0, admit};
        end
      end

      if (bist_start) begin
        cleared <= 1'b0;
      end else if (credits_full) begin
        cleared <= 1'b1;
      end
    end
  end

  // Ready for the next cycle. Entering header beat 0 leaves one cycle without
  // ready, so that admission is judged on credits and a view FIFO count that
  // include this ping's own updates.
  always_comb begin
    case (state_next)
      EXPECT_HEADER1, EXPECT_SAMPLE: begin
        ready_next = 1'b1;
      end
      DISCARD: begin
        ready_next = cleared & ~bist_running & ~bist_start;
      end
      default: begin
        ready_next = state == EXPECT_HEADER0 && !stash_load && !stash_valid && admit_ok;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_tready <= 1'b0;
      admission_held <= 1'b0;
    end else begin
      echo_tready <= ready_next;
      admission_held <= hold_request & ~image_open & ~close_view & (state_next == EXPECT_HEADER0 || state_next == DISCARD) & ~send;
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
  // cycle sets the flag.
  assign throttle = echo_tvalid & ~echo_tready & ~ready_next;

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
