// Complex multiply: rotates the interpolated echo by {cos, sin} with rounding
// half up. Each of the four 16 x 16 products is split at bit 8 of the table
// value into two 16 x 8 halves, which the first stage forms and registers. The
// second stage adds the eight halves with their signs and shifts, and rounds.
module sif_lane_rotate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        echo_update,
  input  logic        echo_drain,
  input  logic [8:0]  echo_word,
  input  logic signed [15:0] echo_i,
  input  logic signed [15:0] echo_q,
  input  logic signed [15:0] echo_cosine,
  input  logic signed [15:0] echo_sine,

  output logic [8:0]  cross_word,

  output logic        rotated_update,
  output logic        rotated_drain,
  output logic [8:0]  rotated_word,
  output logic signed [17:0] rotated_i,
  output logic signed [17:0] rotated_q,
  output logic [3:0]  rotated_update_i,
  output logic [3:0]  rotated_update_q,
  output logic        rotated_sign_i,
  output logic        rotated_sign_q
);

  // Stage 18: half products
  logic signed [8:0]  cosine_low;
  logic signed [7:0]  cosine_high;
  logic signed [8:0]  sine_low;
  logic signed [7:0]  sine_high;
  logic               cross_clk;
  logic               cross_update;
  logic               cross_drain;
  logic               cross_valid;
  logic signed [23:0] i_cosine_low;
  logic signed [23:0] i_sine_low;
  logic signed [23:0] q_cosine_low;
  logic signed [23:0] q_sine_low;
  logic signed [23:0] i_cosine_high;
  logic signed [23:0] i_sine_high;
  logic signed [23:0] q_cosine_high;
  logic signed [23:0] q_sine_high;

  assign cosine_low = {1'b0, echo_cosine[7:0]};
  assign cosine_high = echo_cosine[15:8];
  assign sine_low = {1'b0, echo_sine[7:0]};
  assign sine_high = echo_sine[15:8];

  sif_clock_gate cross_gate (
    .clk         (clk),
    .enable      (echo_update || echo_drain),
    .test_enable (scan_mode),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_update <= 1'b0;
      cross_drain <= 1'b0;
    end else begin
      cross_update <= echo_update;
      cross_drain <= echo_drain;
    end
  end

  always_ff @(posedge cross_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_word <= '0;
      i_cosine_low <= '0;
      i_sine_low <= '0;
      q_cosine_low <= '0;
      q_sine_low <= '0;
      i_cosine_high <= '0;
      i_sine_high <= '0;
      q_cosine_high <= '0;
      q_sine_high <= '0;
    end else begin
      cross_word <= echo_word;
      i_cosine_low <= echo_i * cosine_low;
      i_sine_low <= echo_i * sine_low;
      q_cosine_low <= echo_q * cosine_low;
      q_sine_low <= echo_q * sine_low;
      i_cosine_high <= echo_i * cosine_high;
      i_sine_high <= echo_i * sine_high;
      q_cosine_high <= echo_q * cosine_high;
      q_sine_high <= echo_q * sine_high;
    end
  end

  assign cross_valid = cross_update || cross_drain;

  // Stage 19: join, round and scale by 2^-15
  logic signed [32:0] real_sum;
  logic signed [32:0] imaginary_sum;
  logic               rotated_clk;

  assign real_sum = (33'(i_cosine_high) <<< 8) - (33'(q_sine_high) <<< 8) + 33'(i_cosine_low) - 33'(q_sine_low) + 33'sd16384;
  assign imaginary_sum = (33'(i_sine_high) <<< 8) + (33'(q_cosine_high) <<< 8) + 33'(i_sine_low) + 33'(q_cosine_low) + 33'sd16384;

  sif_clock_gate rotated_gate (
    .clk         (clk),
    .enable      (cross_valid),
    .test_enable (scan_mode),
    .gated_clk   (rotated_clk)
  );

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_update <= 1'b0;
      rotated_drain <= 1'b0;
    end else begin
      rotated_update <= cross_update;
      rotated_drain <= cross_drain;
    end
  end

  (* keep *)
  always_ff @(posedge rotated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_word <= '0;
      rotated_i <= '0;
      rotated_q <= '0;
    end else begin
      rotated_word <= cross_word;
      rotated_i <= real_sum[32:15];
      rotated_q <= imaginary_sum[32:15];
    end
  end

  // Copies for the accumulators
  // The update flag is registered again for every byte of both words, and the
  // sign for the top byte of each, so that no flop drives loads spread along
  // a whole 685 um macro edge. The copies and their originals are kept, so
  // that synthesis cannot merge them.
  for (genvar b = 0; b < 4; b++) begin : update_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rotated_update_i[b] <= 1'b0;
      end else begin
        rotated_update_i[b] <= cross_update;
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rotated_update_q[b] <= 1'b0;
      end else begin
        rotated_update_q[b] <= cross_update;
      end
    end
  end

  (* keep *)
  always_ff @(posedge rotated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_sign_i <= 1'b0;
    end else begin
      rotated_sign_i <= real_sum[32];
    end
  end

  (* keep *)
  always_ff @(posedge rotated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_sign_q <= 1'b0;
    end else begin
      rotated_sign_q <= imaginary_sum[32];
    end
  end

endmodule
