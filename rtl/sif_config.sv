// Configuration and status: the core side of the ring crossing. A request from
// the ring is served once its synchronized level is seen, a status read at once
// and a configuration write or BIST start only while the block is idle and the
// distributor holds admission. The status is then captured into the held word
// and the acknowledge rises one cycle later, and drops when the request drops.
// After rst_n no request is served until the distributor's clear has finished,
// so that a request that the ring answered before the reset drops unserved.
module sif_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        request,
  input  logic [95:0] request_word,
  output logic        acknowledge,
  output logic [95:0] status_word,

  output logic        hold_request,
  input  logic        admission_held,
  output logic        config_send,
  output logic [17:0] x0,
  output logic [17:0] y0,
  output logic [15:0] pitch,
  output logic [15:0] phase_step,
  output logic        bist_start,
  output logic        error_clear,

  input  logic        distributor_idle,
  input  logic        distributor_cleared,
  input  logic        combiner_idle,
  input  logic        error_flag,
  input  logic [7:0]  abort_count,
  input  logic        stream_throttled,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [17:0] bist_fail,
  input  logic        view_done,
  input  logic [15:0] view_number,
  input  logic        image_done
);

  localparam logic [1:0] COMMAND_READ = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_BIST = 2'd2;
  localparam logic [1:0] COMMAND_READ_CLEAR = 2'd3;

  typedef enum logic [2:0] {
    WAIT_REQUEST,
    SERVE,
    CAPTURE,
    RAISE,
    WAIT_RELEASE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic [1:0]  command;
  logic        needs_idle;
  logic        idle;
  logic        serve;
  logic        serve_ready;
  logic        config_clk;
  logic        status_clk;
  logic [15:0] images_out;
  logic [15:0] views_combined;
  logic [15:0] last_view;
  logic [95:0] status;
  logic        combiner_idle_arrived;
  logic        view_done_arrived;
  logic [15:0] view_number_arrived;
  logic        image_done_arrived;

  sif_sync request_synchronizer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The held request word is stable while the synchronized request is high,
  // so the command is taken from it once and every decision uses the copy.
  assign needs_idle = command == COMMAND_WRITE || command == COMMAND_BIST;

  assign idle = distributor_idle & combiner_idle_arrived & ~bist_running;

  // Serving is held from rst_n until the distributor's clear after it has
  // finished; a BIST start drops the clear again but leaves serving allowed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_ready <= 1'b0;
    end else if (distributor_cleared) begin
      serve_ready <= 1'b1;
    end
  end

  // Only the serve is held: the handshake still enters SERVE and raises
  // hold_request for a waiting write or BIST start during the clear.
  assign serve = state == SERVE && request_sync && serve_ready && (!needs_idle || (idle && admission_held));

  // Handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_REQUEST;
      command <= COMMAND_READ;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        WAIT_REQUEST: begin
          if (request_sync) begin
            state <= SERVE;
            command <= request_word[1:0];
          end
        end
        SERVE: begin
          if (!request_sync) begin
            state <= WAIT_REQUEST;
          end else if (serve) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          state <= RAISE;
        end
        RAISE: begin
          state <= WAIT_RELEASE;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_sync) begin
            state <= WAIT_REQUEST;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The write's configuration beat leaves one cycle after the serve, so the
  // distributor keeps admission closed until then.
  assign hold_request = (state == SERVE && request_sync && needs_idle) || (state == CAPTURE && command == COMMAND_WRITE);

  assign bist_start = serve && command == COMMAND_BIST;

  // The read that clears takes its status first, so the clear lands on the
  // capture edge.
  assign error_clear = state == CAPTURE && command == COMMAND_READ_CLEAR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_send <= 1'b0;
    end else begin
      config_send <= serve && command == COMMAND_WRITE;
    end
  end

  // Configuration registers
  sif_clock_gate config_gate (
    .clk         (clk),
    .enable      (serve && command == COMMAND_WRITE),
    .test_enable (scan_mode),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      x0 <= '0;
      y0 <= '0;
      pitch <= '0;
      phase_step <= '0;
    end else begin
      x0 <= request_word[25:8];
      y0 <= request_word[49:32];
      pitch <= request_word[79:64];
      phase_step <= request_word[95:80];
    end
  end

  // Arrival registers for the east strip's signals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combiner_idle_arrived <= 1'b0;
      view_done_arrived <= 1'b0;
      view_number_arrived <= '0;
      image_done_arrived <= 1'b0;
    end else begin
      combiner_idle_arrived <= combiner_idle;
      view_done_arrived <= view_done;
      view_number_arrived <= view_number;
      image_done_arrived <= image_done;
    end
  end

  // Status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      images_out <= '0;
      views_combined <= '0;
      last_view <= '0;
    end else begin
      if (image_done_arrived) begin
        images_out <= images_out + 16'd1;
      end
      if (view_done_arrived) begin
        views_combined <= views_combined + 16'd1;
        last_view <= view_number_arrived;
      end
    end
  end

  always_comb begin
    status = '0;
    status[1] = bist_done;
    status[2] = bist_running;
    status[3] = error_flag;
    status[4] = idle;
    status[5] = stream_throttled;
    status[15:8] = abort_count;
    status[33:16] = bist_fail;
    status[63:48] = images_out;
    status[79:64] = views_combined;
    status[95:80] = last_view;
  end

  // Held status word
  sif_clock_gate status_gate (
    .clk         (clk),
    .enable      (state == CAPTURE),
    .test_enable (scan_mode),
    .gated_clk   (status_clk)
  );

  // No reset on purpose: the ring may be loading this word when rst_n asserts,
  // and a reset of the core alone must never change it.
  always_ff @(posedge status_clk) begin
    status_word <= status;
  end

endmodule
