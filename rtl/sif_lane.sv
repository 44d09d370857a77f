// One lane of the image former: backprojects every committed ping onto the
// lane's 16 x 16 tile at one pixel update a cycle and drains each closed view
// down the drain chain. The update pipeline runs from the sequencer through
// range, index, echo fetch, interpolation and rotation to the accumulators with
// a fixed latency and no stall.
module sif_lane #(
  parameter int PHASE_ENTRIES = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   lane_id,

  input  logic         ech_i_valid,
  input  logic [2:0]   ech_i_kind,
  input  logic [127:0] ech_i_data,
  output logic         ech_o_valid,
  output logic [2:0]   ech_o_kind,
  output logic [127:0] ech_o_data,

  input  logic         drn_i_valid,
  input  logic [1:0]   drn_i_lane,
  input  logic         drn_i_slot,
  input  logic [7:0]   drn_i_pixel,
  input  logic [31:0]  drn_i_i,
  input  logic [31:0]  drn_i_q,
  output logic         drn_o_valid,
  output logic [1:0]   drn_o_lane,
  output logic         drn_o_slot,
  output logic [7:0]   drn_o_pixel,
  output logic [31:0]  drn_o_i,
  output logic [31:0]  drn_o_q,
  input  logic         drn_hold,

  output logic         ping_done,

  input  logic         bist_en,
  input  logic         bist_wr,
  input  logic         bist_rd,
  input  logic [8:0]   bist_addr,
  input  logic         bist_wdata,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // Local reset release
  logic reset_n;

  sif_reset_sync reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (reset_n)
  );

  // The lane number is tied at the top but comes in along the corridor with
  // the other corridor inputs, so it is registered before any logic uses it.
  // Setup keeps its own copy.
  logic [1:0] lane;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane <= '0;
    end else begin
      lane <= lane_id;
    end
  end

  // Echo chain register
  logic chain_clk;

  sif_clock_gate chain_gate (
    .clk         (clk),
    .enable      (ech_i_valid),
    .test_enable (scan_mode),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ech_o_valid <= 1'b0;
    end else begin
      ech_o_valid <= ech_i_valid;
    end
  end

  always_ff @(posedge chain_clk or negedge reset_n) begin
    if (!reset_n) begin
      ech_o_kind <= '0;
      ech_o_data <= '0;
    end else begin
      ech_o_kind <= ech_i_kind;
      ech_o_data <= ech_i_data;
    end
  end

  // BIST command
  logic        macro_bist_en;
  logic        macro_bist_write;
  logic        macro_bist_read;
  logic [8:0]  macro_bist_addr;
  logic [31:0] macro_bist_data;
  logic [31:0] even_sample;
  logic [31:0] odd_sample;
  logic [31:0] accumulator_i;
  logic [31:0] accumulator_q;

  sif_lane_bist bist (
    .clk           (clk),
    .rst_n         (reset_n),
    .bist_en       (bist_en),
    .bist_wr       (bist_wr),
    .bist_rd       (bist_rd),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail),
    .macro_en      (macro_bist_en),
    .macro_write   (macro_bist_write),
    .macro_read    (macro_bist_read),
    .macro_addr    (macro_bist_addr),
    .macro_data    (macro_bist_data),
    .even_sample   (even_sample),
    .odd_sample    (odd_sample),
    .accumulator_i (accumulator_i),
    .accumulator_q (accumulator_q)
  );

  // Ingress
  logic        bank_write;
  logic [8:0]  bank_addr;
  logic [31:0] even_write_data;
  logic [31:0] odd_write_data;
  logic [3:0]  commit_pointer;
  logic [2:0]  setup_entry;
  logic [17:0] header_sx;
  logic [17:0] header_sy;
  logic [17:0] header_sz;
  logic [11:0] header_start;
  logic        header_close;
  logic        header_empty;
  logic [2:0]  start_entry;
  logic [11:0] start;
  logic [17:0] x0;
  logic [17:0] y0;
  logic [15:0] pitch;
  logic [15:0] phase_step;

  sif_lane_ingress ingress (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_mode      (scan_mode),
    .lane_id        (lane),
    .chain_valid    (ech_o_valid),
    .chain_kind     (ech_o_kind),
    .chain_data     (ech_o_data),
    .bank_write     (bank_write),
    .bank_addr      (bank_addr),
    .even_data      (even_write_data),
    .odd_data       (odd_write_data),
    .commit_pointer (commit_pointer),
    .setup_entry    (setup_entry),
    .setup_sx       (header_sx),
    .setup_sy       (header_sy),
    .setup_sz       (header_sz),
    .setup_start    (header_start),
    .setup_close    (header_close),
    .setup_empty    (header_empty),
    .index_entry    (start_entry),
    .index_start    (start),
    .x0             (x0),
    .y0             (y0),
    .pitch          (pitch),
    .phase_step     (phase_step)
  );

  // Setup
  logic        take;
  logic        ready;
  logic [3:0]  first_column;
  logic [3:0]  last_column;
  logic [3:0]  first_row;
  logic [3:0]  last_row;
  logic [17:0] dx_first;
  logic [17:0] dy_first;
  logic [35:0] sz_square;
  logic [2:0]  echo_slot;
  logic        ping_close;
  logic        ping_empty;

  sif_lane_setup setup (
    .clk            (clk),
    .rst_n          (reset_n),
    .lane_id        (lane_id),
    .commit_pointer (commit_pointer),
    .entry          (setup_entry),
    .sx             (header_sx),
    .sy             (header_sy),
    .sz             (header_sz),
    .start          (header_start),
    .close          (header_close),
    .empty          (header_empty),
    .x0             (x0),
    .y0             (y0),
    .pitch          (pitch),
    .take           (take),
    .ready          (ready),
    .first_column   (first_column),
    .last_column    (last_column),
    .first_row      (first_row),
    .last_row       (last_row),
    .dx_first       (dx_first),
    .dy_first       (dy_first),
    .sz_square      (sz_square),
    .echo_slot      (echo_slot),
    .ping_close     (ping_close),
    .ping_empty     (ping_empty)
  );

  // Sequencer
  logic        drain_sent;
  logic        issue_update;
  logic        issue_drain;
  logic        issue_last;
  logic [8:0]  issue_word;
  logic [2:0]  issue_slot;
  logic [17:0] issue_dx;
  logic [17:0] issue_dy;
  logic [35:0] issue_sz_square;

  sif_lane_sequencer sequencer (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_mode       (scan_mode),
    .restart         (macro_bist_en),
    .pitch           (pitch),
    .ready           (ready),
    .first_column    (first_column),
    .last_column     (last_column),
    .first_row       (first_row),
    .last_row        (last_row),
    .dx_first        (dx_first),
    .dy_first        (dy_first),
    .sz_square       (sz_square),
    .echo_slot       (echo_slot),
    .ping_close      (ping_close),
    .ping_empty      (ping_empty),
    .take            (take),
    .drain_sent      (drain_sent),
    .issue_update    (issue_update),
    .issue_drain     (issue_drain),
    .issue_last      (issue_last),
    .issue_word      (issue_word),
    .issue_slot      (issue_slot),
    .issue_dx        (issue_dx),
    .issue_dy        (issue_dy),
    .issue_sz_square (issue_sz_square)
  );

  // Range
  logic        range_update;
  logic        range_drain;
  logic        range_last;
  logic [8:0]  range_word;
  logic [2:0]  range_slot;
  logic [17:0] range;

  sif_lane_range range_unit (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_mode       (scan_mode),
    .issue_update    (issue_update),
    .issue_drain     (issue_drain),
    .issue_last      (issue_last),
    .issue_word      (issue_word),
    .issue_slot      (issue_slot),
    .issue_dx        (issue_dx),
    .issue_dy        (issue_dy),
    .issue_sz_square (issue_sz_square),
    .range_update    (range_update),
    .range_drain     (range_drain),
    .range_last      (range_last),
    .range_word      (range_word),
    .range_slot      (range_slot),
    .range           (range)
  );

  // Index
  logic        fetch;
  logic        fetch_last;
  logic [8:0]  even_addr;
  logic [8:0]  odd_addr;
  logic        index_update;
  logic        index_drain;
  logic [8:0]  index_word;
  logic [5:0]  index_fraction;
  logic        index_swap;
  logic [$clog2(PHASE_ENTRIES)-1:0] table_index;

  sif_lane_index #(
    .PHASE_ENTRIES (PHASE_ENTRIES)
  ) index (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_mode      (scan_mode),
    .phase_step     (phase_step),
    .range_update   (range_update),
    .range_drain    (range_drain),
    .range_last     (range_last),
    .range_word     (range_word),
    .range_slot     (range_slot),
    .range          (range),
    .start_entry    (start_entry),
    .start          (start),
    .fetch          (fetch),
    .fetch_last     (fetch_last),
    .even_addr      (even_addr),
    .odd_addr       (odd_addr),
    .index_update   (index_update),
    .index_drain    (index_drain),
    .index_word     (index_word),
    .index_fraction (index_fraction),
    .index_swap     (index_swap),
    .table_index    (table_index)
  );

  // Echo fetch
  sif_lane_fetch echo_fetch (
    .clk             (clk),
    .rst_n           (reset_n),
    .bank_write      (bank_write),
    .bank_addr       (bank_addr),
    .even_write_data (even_write_data),
    .odd_write_data  (odd_write_data),
    .fetch           (fetch),
    .even_addr       (even_addr),
    .odd_addr        (odd_addr),
    .even_sample     (even_sample),
    .odd_sample      (odd_sample),
    .bist_en         (macro_bist_en),
    .bist_write      (macro_bist_write),
    .bist_read       (macro_bist_read),
    .bist_addr       (macro_bist_addr),
    .bist_data       (macro_bist_data)
  );

  // Interpolation and phase
  logic        echo_update;
  logic        echo_drain;
  logic [8:0]  echo_word;
  logic signed [15:0] echo_i;
  logic signed [15:0] echo_q;
  logic signed [15:0] echo_cosine;
  logic signed [15:0] echo_sine;

  sif_lane_interpolate #(
    .PHASE_ENTRIES (PHASE_ENTRIES)
  ) interpolate (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_mode      (scan_mode),
    .index_update   (index_update),
    .index_drain    (index_drain),
    .index_word     (index_word),
    .index_fraction (index_fraction),
    .index_swap     (index_swap),
    .table_index    (table_index),
    .even_sample    (even_sample),
    .odd_sample     (odd_sample),
    .echo_update    (echo_update),
    .echo_drain     (echo_drain),
    .echo_word      (echo_word),
    .echo_i         (echo_i),
    .echo_q         (echo_q),
    .echo_cosine    (echo_cosine),
    .echo_sine      (echo_sine)
  );

  // Complex multiply
  logic [8:0]  cross_word;
  logic        rotated_update;
  logic        rotated_drain;
  logic [8:0]  rotated_word;
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;
  logic [3:0]  rotated_update_i;
  logic [3:0]  rotated_update_q;
  logic        rotated_sign_i;
  logic        rotated_sign_q;

  sif_lane_rotate rotate (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_mode        (scan_mode),
    .echo_update      (echo_update),
    .echo_drain       (echo_drain),
    .echo_word        (echo_word),
    .echo_i           (echo_i),
    .echo_q           (echo_q),
    .echo_cosine      (echo_cosine),
    .echo_sine        (echo_sine),
    .cross_word       (cross_word),
    .rotated_update   (rotated_update),
    .rotated_drain    (rotated_drain),
    .rotated_word     (rotated_word),
    .rotated_i        (rotated_i),
    .rotated_q        (rotated_q),
    .rotated_update_i (rotated_update_i),
    .rotated_update_q (rotated_update_q),
    .rotated_sign_i   (rotated_sign_i),
    .rotated_sign_q   (rotated_sign_q)
  );

  // Accumulate
  logic        drain_push;
  logic [31:0] drain_i;
  logic [31:0] drain_q;
  logic        credit;

  sif_lane_accumulate accumulate (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_mode        (scan_mode),
    .echo_update      (echo_update),
    .echo_drain       (echo_drain),
    .echo_word        (echo_word),
    .cross_word       (cross_word),
    .rotated_update   (rotated_update),
    .rotated_drain    (rotated_drain),
    .rotated_word     (rotated_word),
    .rotated_i        (rotated_i),
    .rotated_q        (rotated_q),
    .rotated_update_i (rotated_update_i),
    .rotated_update_q (rotated_update_q),
    .rotated_sign_i   (rotated_sign_i),
    .rotated_sign_q   (rotated_sign_q),
    .drain_push       (drain_push),
    .drain_i          (drain_i),
    .drain_q          (drain_q),
    .credit           (credit),
    .bist_en          (macro_bist_en),
    .bist_write       (macro_bist_write),
    .bist_read        (macro_bist_read),
    .bist_addr        (macro_bist_addr),
    .bist_data        (macro_bist_data),
    .accumulator_i    (accumulator_i),
    .accumulator_q    (accumulator_q)
  );

  // Slot credits: the last fetch of a ping and the eight after a clear never
  // fall in the same cycle, because no ping is in flight during a clear.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ping_done <= 1'b0;
    end else begin
      ping_done <= fetch_last || credit;
    end
  end

  // Drain chain
  sif_lane_drain drain (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_mode       (scan_mode),
    .restart         (macro_bist_en),
    .lane_id         (lane),
    .push            (drain_push),
    .push_i          (drain_i),
    .push_q          (drain_q),
    .sent            (drain_sent),
    .hold            (drn_hold),
    .chain_in_valid  (drn_i_valid),
    .chain_in_lane   (drn_i_lane),
    .chain_in_slot   (drn_i_slot),
    .chain_in_pixel  (drn_i_pixel),
    .chain_in_i      (drn_i_i),
    .chain_in_q      (drn_i_q),
    .chain_out_valid (drn_o_valid),
    .chain_out_lane  (drn_o_lane),
    .chain_out_slot  (drn_o_slot),
    .chain_out_pixel (drn_o_pixel),
    .chain_out_i     (drn_o_i),
    .chain_out_q     (drn_o_q)
  );

endmodule
