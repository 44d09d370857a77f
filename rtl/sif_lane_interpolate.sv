// Interpolation and phase lookup: looks up {cos, sin} while the echo banks
// read, then interpolates I and Q between the sample pair. The pair comes back
// swapped when the sample index is odd, because sample n is then in the odd
// bank.
module sif_lane_interpolate #(
  parameter int PHASE_ENTRIES = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        index_update,
  input  logic        index_drain,
  input  logic [8:0]  index_word,
  input  logic [5:0]  index_fraction,
  input  logic        index_swap,
  input  logic [$clog2(PHASE_ENTRIES)-1:0] table_index,

  input  logic [31:0] even_sample,
  input  logic [31:0] odd_sample,

  output logic        echo_update,
  output logic        echo_drain,
  output logic [8:0]  echo_word,
  output logic signed [15:0] echo_i,
  output logic signed [15:0] echo_q,
  output logic signed [15:0] echo_cosine,
  output logic signed [15:0] echo_sine
);

  // Stage 15: table entry
  logic        lookup_clk;
  logic        lookup_update;
  logic        lookup_drain;
  logic [8:0]  lookup_word;
  logic [5:0]  lookup_fraction;
  logic        lookup_swap;
  logic [15:0] table_cosine;
  logic [15:0] table_sine;
  logic [15:0] lookup_cosine;
  logic [15:0] lookup_sine;

  sif_lane_phase_table #(
    .ENTRIES (PHASE_ENTRIES)
  ) phase_table (
    .index  (table_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  sif_clock_gate lookup_gate (
    .clk         (clk),
    .enable      (index_update || index_drain),
    .test_enable (scan_mode),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_update <= 1'b0;
      lookup_drain <= 1'b0;
    end else begin
      lookup_update <= index_update;
      lookup_drain <= index_drain;
    end
  end

  always_ff @(posedge lookup_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_word <= '0;
      lookup_fraction <= '0;
      lookup_swap <= 1'b0;
      lookup_cosine <= '0;
      lookup_sine <= '0;
    end else begin
      lookup_word <= index_word;
      lookup_fraction <= index_fraction;
      lookup_swap <= index_swap;
      lookup_cosine <= table_cosine;
      lookup_sine <= table_sine;
    end
  end

  // Stage 16: sample difference
  logic [31:0] near;
  logic [31:0] far;
  logic        difference_clk;
  logic        difference_update;
  logic        difference_drain;
  logic [8:0]  difference_word;
  logic [5:0]  difference_fraction;
  logic [15:0] difference_cosine;
  logic [15:0] difference_sine;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [15:0] base_i;
  logic signed [15:0] base_q;

  assign near = lookup_swap ? odd_sample : even_sample;
  assign far = lookup_swap ? even_sample : odd_sample;

  sif_clock_gate difference_gate (
    .clk         (clk),
    .enable      (lookup_update || lookup_drain),
    .test_enable (scan_mode),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_update <= 1'b0;
      difference_drain <= 1'b0;
    end else begin
      difference_update <= lookup_update;
      difference_drain <= lookup_drain;
    end
  end

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_word <= '0;
      difference_fraction <= '0;
      difference_cosine <= '0;
      difference_sine <= '0;
      difference_i <= '0;
      difference_q <= '0;
      base_i <= '0;
      base_q <= '0;
    end else begin
      difference_word <= lookup_word;
      difference_fraction <= lookup_fraction;
      difference_cosine <= lookup_cosine;
      difference_sine <= lookup_sine;
      difference_i <= 17'($signed(far[15:0])) - 17'($signed(near[15:0]));
      difference_q <= 17'($signed(far[31:16])) - 17'($signed(near[31:16]));
      base_i <= near[15:0];
      base_q <= near[31:16];
    end
  end

  // Stage 17: v = e + floor((d·f + 32) / 64), summed as 64·e + d·f + 32
  logic signed [6:0]  fraction;
  logic signed [23:0] scaled_i;
  logic signed [23:0] scaled_q;
  logic               echo_clk;

  assign fraction = {1'b0, difference_fraction};
  assign scaled_i = 24'($signed({base_i, 6'b0})) + difference_i * fraction + 24'sd32;
  assign scaled_q = 24'($signed({base_q, 6'b0})) + difference_q * fraction + 24'sd32;

  sif_clock_gate echo_gate (
    .clk         (clk),
    .enable      (difference_update || difference_drain),
    .test_enable (scan_mode),
    .gated_clk   (echo_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_update <= 1'b0;
      echo_drain <= 1'b0;
    end else begin
      echo_update <= difference_update;
      echo_drain <= difference_drain;
    end
  end

  always_ff @(posedge echo_clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_word <= '0;
      echo_i <= '0;
      echo_q <= '0;
      echo_cosine <= '0;
      echo_sine <= '0;
    end else begin
      echo_word <= difference_word;
      echo_i <= scaled_i[21:6];
      echo_q <= scaled_q[21:6];
      echo_cosine <= difference_cosine;
      echo_sine <= difference_sine;
    end
  end

endmodule
