// Lane ingress: takes the lane's own beats from the echo chain. Every sample
// beat of the lane is written to the even and odd echo banks over two cycles,
// header beats go into the entry of the eight-entry header FIFO that matches
// the echo slot being filled, and the last sample beat commits both. An abort
// rewinds by leaving the write pointer alone, or commits an empty entry when it
// carries view flags.
module sif_lane_ingress
  import sif_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic [1:0]   lane_id,

  input  logic         chain_valid,
  input  logic [2:0]   chain_kind,
  input  logic [127:0] chain_data,

  output logic         bank_write,
  output logic [8:0]   bank_addr,
  output logic [31:0]  even_data,
  output logic [31:0]  odd_data,

  output logic [3:0]   commit_pointer,

  input  logic [2:0]   setup_entry,
  output logic [17:0]  setup_sx,
  output logic [17:0]  setup_sy,
  output logic [17:0]  setup_sz,
  output logic [11:0]  setup_start,
  output logic         setup_close,
  output logic         setup_empty,

  input  logic [2:0]   index_entry,
  output logic [11:0]  index_start,

  output logic [17:0]  x0,
  output logic [17:0]  y0,
  output logic [15:0]  pitch,
  output logic [15:0]  phase_step
);

  // Beat decode
  logic header0;
  logic header1;
  logic sample;
  logic last_sample;
  logic config_beat;
  logic abort;
  logic abort_commit;
  logic commit;

  assign header0 = chain_valid && chain_kind == KIND_HEADER0;
  assign header1 = chain_valid && chain_kind == KIND_HEADER1;
  assign last_sample = chain_valid && chain_kind == KIND_LAST;
  assign sample = last_sample || (chain_valid && chain_kind == KIND_SAMPLE);
  assign config_beat = chain_valid && chain_kind == KIND_CONFIG;
  assign abort = chain_valid && chain_kind == KIND_ABORT;
  assign abort_commit = abort && (chain_data[ABORT_VIEW_LAST_BIT] || chain_data[ABORT_IMAGE_LAST_BIT]);
  assign commit = last_sample || abort_commit;

  // Sample beat count and commit pointer
  logic [6:0] beat;
  logic [3:0] write_pointer;
  logic       own_beat;

  assign own_beat = sample && beat[1:0] == lane_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      write_pointer <= '0;
    end else begin
      if (header1) begin
        beat <= '0;
      end else if (sample) begin
        beat <= beat + 7'd1;
      end
      if (commit) begin
        write_pointer <= write_pointer + 4'd1;
      end
    end
  end

  assign commit_pointer = write_pointer;

  // Second half of the beat, written one cycle later
  logic        second_clk;
  logic        second_write;
  logic [7:0]  second_addr;
  logic [63:0] second_samples;

  sif_clock_gate second_gate (
    .clk         (clk),
    .enable      (own_beat),
    .test_enable (scan_mode),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_addr <= '0;
      second_samples <= '0;
    end else begin
      second_addr <= {write_pointer[2:0], beat[6:2]};
      second_samples <= chain_data[127:64];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_write <= 1'b0;
    end else begin
      second_write <= own_beat;
    end
  end

  // Echo bank port A
  assign bank_write = own_beat || second_write;
  assign bank_addr = second_write ? {second_addr, 1'b1} : {write_pointer[2:0], beat[6:2], 1'b0};
  assign even_data = second_write ? second_samples[31:0] : chain_data[31:0];
  assign odd_data = second_write ? second_samples[63:32] : chain_data[63:32];

  // Header FIFO
  logic [17:0] entry_sx [ECHO_SLOTS];
  logic [17:0] entry_sy [ECHO_SLOTS];
  logic [17:0] entry_sz [ECHO_SLOTS];
  logic [11:0] entry_start [ECHO_SLOTS];
  logic        entry_close [ECHO_SLOTS];
  logic        entry_empty [ECHO_SLOTS];
  logic [11:0] lane_start;
  logic        view_close;

  assign lane_start = chain_data[HDR1_START_STRIDE * lane_id +: START_WIDTH];

  // An abort beat only reaches the flags when it commits, and it always
  // closes the view then.
  assign view_close = abort || chain_data[HDR1_VIEW_LAST_BIT] || chain_data[HDR1_IMAGE_LAST_BIT];

  for (genvar entry = 0; entry < ECHO_SLOTS; entry++) begin : header_entry
    logic position_clk;
    logic flags_clk;

    sif_clock_gate position_gate (
      .clk         (clk),
      .enable      (header0 && write_pointer[2:0] == entry),
      .test_enable (scan_mode),
      .gated_clk   (position_clk)
    );

    sif_clock_gate flags_gate (
      .clk         (clk),
      .enable      ((header1 || abort_commit) && write_pointer[2:0] == entry),
      .test_enable (scan_mode),
      .gated_clk   (flags_clk)
    );

    logic [17:0] sx;
    logic [17:0] sy;
    logic [17:0] sz;
    logic [11:0] start;
    logic        close;
    logic        empty;

    always_ff @(posedge position_clk or negedge rst_n) begin
      if (!rst_n) begin
        sx <= '0;
        sy <= '0;
        sz <= '0;
      end else begin
        sx <= chain_data[HDR0_SX_LSB +: COORD_WIDTH];
        sy <= chain_data[HDR0_SY_LSB +: COORD_WIDTH];
        sz <= chain_data[HDR0_SZ_LSB +: COORD_WIDTH];
      end
    end

    always_ff @(posedge flags_clk or negedge rst_n) begin
      if (!rst_n) begin
        start <= '0;
        close <= 1'b0;
        empty <= 1'b0;
      end else begin
        start <= lane_start;
        close <= view_close;
        empty <= abort;
      end
    end

    assign entry_sx[entry] = sx;
    assign entry_sy[entry] = sy;
    assign entry_sz[entry] = sz;
    assign entry_start[entry] = start;
    assign entry_close[entry] = close;
    assign entry_empty[entry] = empty;
  end

  assign setup_sx = entry_sx[setup_entry];
  assign setup_sy = entry_sy[setup_entry];
  assign setup_sz = entry_sz[setup_entry];
  assign setup_start = entry_start[setup_entry];
  assign setup_close = entry_close[setup_entry];
  assign setup_empty = entry_empty[setup_entry];
  assign index_start = entry_start[index_entry];

  // Configuration registers
  logic config_clk;

  sif_clock_gate config_gate (
    .clk         (clk),
    .enable      (config_beat),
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
      x0 <= chain_data[CFG_X0_LSB +: COORD_WIDTH];
      y0 <= chain_data[CFG_Y0_LSB +: COORD_WIDTH];
      pitch <= chain_data[CFG_PITCH_LSB +: PITCH_WIDTH];
      phase_step <= chain_data[CFG_PHASE_STEP_LSB +: PHASE_STEP_WIDTH];
    end
  end

endmodule
