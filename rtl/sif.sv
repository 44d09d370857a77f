// Corncrake-SIF image former
module sif (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] echo_tdata,
  input  logic         echo_tvalid,
  output logic         echo_tready,
  input  logic         echo_tlast,
  input  logic         echo_tuser,

  output logic [31:0]  img_tdata,
  output logic         img_tvalid,
  input  logic         img_tready,
  output logic         img_tlast,
  output logic         img_tuser,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_din,
  input  logic         ring_en,
  input  logic         ring_upd,
  output logic         ring_dout,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  import sif_pkg::*;

  // Resets
  logic core_rst_n;
  logic ring_reset_n;

  sif_reset_sync core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  sif_reset_sync ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_reset_n)
  );

  // Configuration ring and status
  logic        request;
  logic [95:0] request_word;
  logic        acknowledge;
  logic [95:0] status_word;
  logic        hold_request;
  logic        admission_held;
  logic        config_send;
  logic [17:0] x0;
  logic [17:0] y0;
  logic [15:0] pitch;
  logic [15:0] phase_step;
  logic        bist_start;
  logic        error_clear;
  logic        distributor_idle;
  logic        distributor_cleared;
  logic        error_flag;
  logic [7:0]  abort_count;
  logic        stream_throttled;

  sif_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_reset_n),
    .scan_mode    (scan_mode),
    .ring_din     (ring_din),
    .ring_en      (ring_en),
    .ring_upd     (ring_upd),
    .ring_dout    (ring_dout),
    .request      (request),
    .request_word (request_word),
    .acknowledge  (acknowledge),
    .status_word  (status_word)
  );

  // View FIFO, image store and BIST wiring
  logic        view_write;
  logic [15:0] view_weight;
  logic [15:0] view_number;
  logic        view_image_last;
  logic        view_popped;
  logic        combiner_idle;
  logic        view_done;
  logic [15:0] done_view_number;
  logic        fill_image;
  logic        fill_read;
  logic        fill_write;
  logic [8:0]  fill_address;
  logic        fill_half;
  logic [31:0] fill_data;
  logic [63:0] fill_read_data [2];
  logic        stream_start;
  logic        stream_busy;
  logic        image_done;

  logic        bist_running;
  logic        bist_done;
  logic        bist_en;
  logic        bist_wr;
  logic        bist_rd;
  logic [8:0]  bist_addr;
  logic        bist_wdata;
  logic        bist_expect;
  logic        bist_clear;
  logic [15:0] lane_bist_fail;
  logic [1:0]  image_bist_fail;

  sif_config u_config (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .request          (request),
    .request_word     (request_word),
    .acknowledge      (acknowledge),
    .status_word      (status_word),
    .hold_request     (hold_request),
    .admission_held   (admission_held),
    .config_send      (config_send),
    .x0               (x0),
    .y0               (y0),
    .pitch            (pitch),
    .phase_step       (phase_step),
    .bist_start       (bist_start),
    .error_clear      (error_clear),
    .distributor_idle (distributor_idle),
    .distributor_cleared (distributor_cleared),
    .combiner_idle    (combiner_idle),
    .error_flag       (error_flag),
    .abort_count      (abort_count),
    .stream_throttled (stream_throttled),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_fail        ({image_bist_fail, lane_bist_fail}),
    .view_done        (view_done),
    .view_number      (done_view_number),
    .image_done       (image_done)
  );

  sif_bist u_bist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (bist_start),
    .running     (bist_running),
    .done        (bist_done),
    .bist_en     (bist_en),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear)
  );

  // Distributor and echo chain
  logic         ech_valid [LANES + 1];
  logic [2:0]   ech_kind [LANES + 1];
  logic [127:0] ech_data [LANES + 1];
  logic [3:0]   ping_done;

  sif_distributor u_distributor (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .echo_tdata      (echo_tdata),
    .echo_tvalid     (echo_tvalid),
    .echo_tready     (echo_tready),
    .echo_tlast      (echo_tlast),
    .echo_tuser      (echo_tuser),
    .ech_valid       (ech_valid[0]),
    .ech_kind        (ech_kind[0]),
    .ech_data        (ech_data[0]),
    .ping_done       (ping_done),
    .view_write      (view_write),
    .view_weight     (view_weight),
    .view_number     (view_number),
    .view_image_last (view_image_last),
    .view_popped     (view_popped),
    .hold_request    (hold_request),
    .admission_held  (admission_held),
    .config_send     (config_send),
    .x0              (x0),
    .y0              (y0),
    .pitch           (pitch),
    .phase_step      (phase_step),
    .bist_start      (bist_start),
    .bist_running    (bist_running),
    .idle            (distributor_idle),
    .cleared         (distributor_cleared),
    .error_clear     (error_clear),
    .error_flag      (error_flag),
    .abort_count     (abort_count),
    .stream_throttled (stream_throttled)
  );

  // Lanes, chained west to east. Lane 0's drain input is idle.
  logic         drn_valid [LANES + 1];
  logic [1:0]   drn_lane [LANES + 1];
  logic         drn_slot [LANES + 1];
  logic [7:0]   drn_pixel [LANES + 1];
  logic [31:0]  drn_i [LANES + 1];
  logic [31:0]  drn_q [LANES + 1];
  logic [3:0]   drn_hold;
  logic [7:0]   lane_scan [LANES + 1];

  assign drn_valid[0] = 1'b0;
  assign drn_lane[0] = '0;
  assign drn_slot[0] = 1'b0;
  assign drn_pixel[0] = '0;
  assign drn_i[0] = '0;
  assign drn_q[0] = '0;
  assign lane_scan[0] = scan_in[7:0];

  sif_lane u_lane0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_id     (2'd0),
    .ech_i_valid (ech_valid[0]),
    .ech_i_kind  (ech_kind[0]),
    .ech_i_data  (ech_data[0]),
    .ech_o_valid (ech_valid[1]),
    .ech_o_kind  (ech_kind[1]),
    .ech_o_data  (ech_data[1]),
    .drn_i_valid (drn_valid[0]),
    .drn_i_lane  (drn_lane[0]),
    .drn_i_slot  (drn_slot[0]),
    .drn_i_pixel (drn_pixel[0]),
    .drn_i_i     (drn_i[0]),
    .drn_i_q     (drn_q[0]),
    .drn_o_valid (drn_valid[1]),
    .drn_o_lane  (drn_lane[1]),
    .drn_o_slot  (drn_slot[1]),
    .drn_o_pixel (drn_pixel[1]),
    .drn_o_i     (drn_i[1]),
    .drn_o_q     (drn_q[1]),
    .drn_hold    (drn_hold[0]),
    .ping_done   (ping_done[0]),
    .bist_en     (bist_en),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (lane_bist_fail[3:0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (lane_scan[0]),
    .scan_out    (lane_scan[1])
  );

  sif_lane u_lane1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_id     (2'd1),
    .ech_i_valid (ech_valid[1]),
    .ech_i_kind  (ech_kind[1]),
    .ech_i_data  (ech_data[1]),
    .ech_o_valid (ech_valid[2]),
    .ech_o_kind  (ech_kind[2]),
    .ech_o_data  (ech_data[2]),
    .drn_i_valid (drn_valid[1]),
    .drn_i_lane  (drn_lane[1]),
    .drn_i_slot  (drn_slot[1]),
    .drn_i_pixel (drn_pixel[1]),
    .drn_i_i     (drn_i[1]),
    .drn_i_q     (drn_q[1]),
    .drn_o_valid (drn_valid[2]),
    .drn_o_lane  (drn_lane[2]),
    .drn_o_slot  (drn_slot[2]),
    .drn_o_pixel (drn_pixel[2]),
    .drn_o_i     (drn_i[2]),
    .drn_o_q     (drn_q[2]),
    .drn_hold    (drn_hold[1]),
    .ping_done   (ping_done[1]),
    .bist_en     (bist_en),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (lane_bist_fail[7:4]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (lane_scan[1]),
    .scan_out    (lane_scan[2])
  );

  sif_lane u_lane2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_id     (2'd2),
    .ech_i_valid (ech_valid[2]),
    .ech_i_kind  (ech_kind[2]),
    .ech_i_data  (ech_data[2]),
    .ech_o_valid (ech_valid[3]),
    .ech_o_kind  (ech_kind[3]),
    .ech_o_data  (ech_data[3]),
    .drn_i_valid (drn_valid[2]),
    .drn_i_lane  (drn_lane[2]),
    .drn_i_slot  (drn_slot[2]),
    .drn_i_pixel (drn_pixel[2]),
    .drn_i_i     (drn_i[2]),
    .drn_i_q     (drn_q[2]),
    .drn_o_valid (drn_valid[3]),
    .drn_o_lane  (drn_lane[3]),
    .drn_o_slot  (drn_slot[3]),
    .drn_o_pixel (drn_pixel[3]),
    .drn_o_i     (drn_i[3]),
    .drn_o_q     (drn_q[3]),
    .drn_hold    (drn_hold[2]),
    .ping_done   (ping_done[2]),
    .bist_en     (bist_en),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (lane_bist_fail[11:8]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (lane_scan[2]),
    .scan_out    (lane_scan[3])
  );

  sif_lane u_lane3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_id     (2'd3),
    .ech_i_valid (ech_valid[3]),
    .ech_i_kind  (ech_kind[3]),
    .ech_i_data  (ech_data[3]),
    .ech_o_valid (ech_valid[4]),
    .ech_o_kind  (ech_kind[4]),
    .ech_o_data  (ech_data[4]),
    .drn_i_valid (drn_valid[3]),
    .drn_i_lane  (drn_lane[3]),
    .drn_i_slot  (drn_slot[3]),
    .drn_i_pixel (drn_pixel[3]),
    .drn_i_i     (drn_i[3]),
    .drn_i_q     (drn_q[3]),
    .drn_o_valid (drn_valid[4]),
    .drn_o_lane  (drn_lane[4]),
    .drn_o_slot  (drn_slot[4]),
    .drn_o_pixel (drn_pixel[4]),
    .drn_o_i     (drn_i[4]),
    .drn_o_q     (drn_q[4]),
    .drn_hold    (drn_hold[3]),
    .ping_done   (ping_done[3]),
    .bist_en     (bist_en),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (lane_bist_fail[15:12]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (lane_scan[3]),
    .scan_out    (lane_scan[4])
  );

  // The flow stitches the top's own flops into the chains.
  assign scan_out[7:0] = lane_scan[LANES];
  assign scan_out[8] = 1'b0;
  assign scan_out[9] = 1'b0;

  // Combiner and image store, each with its own reset stage
  sif_combiner u_combiner (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .drn_valid        (drn_valid[LANES]),
    .drn_lane         (drn_lane[LANES]),
    .drn_pixel        (drn_pixel[LANES]),
    .drn_i            (drn_i[LANES]),
    .drn_q            (drn_q[LANES]),
    .drn_hold         (drn_hold),
    .view_write       (view_write),
    .view_weight      (view_weight),
    .view_number      (view_number),
    .view_image_last  (view_image_last),
    .view_popped      (view_popped),
    .fill_image       (fill_image),
    .fill_read        (fill_read),
    .fill_write       (fill_write),
    .fill_address     (fill_address),
    .fill_half        (fill_half),
    .fill_data        (fill_data),
    .fill_read_data   (fill_read_data),
    .stream_start     (stream_start),
    .stream_busy      (stream_busy),
    .bist_running     (bist_running),
    .idle             (combiner_idle),
    .view_done        (view_done),
    .done_view_number (done_view_number)
  );

  sif_image_out u_image_out (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .fill_image     (fill_image),
    .fill_read      (fill_read),
    .fill_write     (fill_write),
    .fill_address   (fill_address),
    .fill_half      (fill_half),
    .fill_data      (fill_data),
    .fill_read_data (fill_read_data),
    .stream_start   (stream_start),
    .stream_busy    (stream_busy),
    .image_done     (image_done),
    .img_tdata      (img_tdata),
    .img_tvalid     (img_tvalid),
    .img_tready     (img_tready),
    .img_tlast      (img_tlast),
    .img_tuser      (img_tuser),
    .bist_en        (bist_en),
    .bist_wr        (bist_wr),
    .bist_rd        (bist_rd),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (image_bist_fail)
  );

endmodule
