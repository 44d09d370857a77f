// Index unit: turns the range into the sample index, the interpolation
// fraction, the two echo bank addresses and the phase table index. Updates
// whose sample pair lies outside the window leave the pipeline here.
module sif_lane_index #(
  parameter int PHASE_ENTRIES = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [15:0] phase_step,

  input  logic        range_update,
  input  logic        range_drain,
  input  logic        range_last,
  input  logic [8:0]  range_word,
  input  logic [2:0]  range_slot,
  input  logic [17:0] range,

  output logic [2:0]  start_entry,
  input  logic [11:0] start,

  output logic        fetch,
  output logic        fetch_last,
  output logic [8:0]  even_addr,
  output logic [8:0]  odd_addr,

  output logic        index_update,
  output logic        index_drain,
  output logic [8:0]  index_word,
  output logic [5:0]  index_fraction,
  output logic        index_swap,
  output logic [$clog2(PHASE_ENTRIES)-1:0] table_index
);

  localparam int TABLE_BITS = $clog2(PHASE_ENTRIES);

  // Sample index and window test
  logic [12:0] sample;
  logic        in_window;
  logic [5:0]  odd_sample_word;
  logic [5:0]  even_sample_word;

  assign start_entry = range_slot;
  assign sample = {1'b0, range[17:6]} - {1'b0, start};
  assign in_window = !sample[12] && sample[11:7] == '0 && sample[6:0] != 7'd127;
  assign odd_sample_word = sample[6:1];
  assign even_sample_word = sample[6:1] + 6'(sample[0]);

  // Stage 13
  logic        sample_clk;
  logic        sample_drain;
  logic [8:0]  sample_word;
  logic [5:0]  sample_fraction;
  logic        sample_swap;
  logic [19:0] phase_low;
  logic [11:0] phase_high;

  sif_clock_gate sample_gate (
    .clk         (clk),
    .enable      (range_update || range_drain),
    .test_enable (scan_mode),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= 1'b0;
      sample_drain <= 1'b0;
      fetch_last <= 1'b0;
    end else begin
      fetch <= range_update && in_window;
      sample_drain <= range_drain;
      fetch_last <= range_last;
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_word <= '0;
      sample_fraction <= '0;
      sample_swap <= 1'b0;
      even_addr <= '0;
      odd_addr <= '0;
      phase_low <= '0;
      phase_high <= '0;
    end else begin
      sample_word <= range_word;
      sample_fraction <= range[5:0];
      sample_swap <= sample[0];
      even_addr <= {range_slot, even_sample_word};
      odd_addr <= {range_slot, odd_sample_word};
      phase_low <= 20'(range * phase_step[7:0]);
      phase_high <= 12'(range[11:0] * phase_step[15:8]);
    end
  end

  // Stage 14
  logic        table_clk;
  logic [19:0] phase;

  assign phase = phase_low + {phase_high, 8'b0};

  sif_clock_gate table_gate (
    .clk         (clk),
    .enable      (fetch || sample_drain),
    .test_enable (scan_mode),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_update <= 1'b0;
      index_drain <= 1'b0;
    end else begin
      index_update <= fetch;
      index_drain <= sample_drain;
    end
  end

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_word <= '0;
      index_fraction <= '0;
      index_swap <= 1'b0;
      table_index <= '0;
    end else begin
      index_word <= sample_word;
      index_fraction <= sample_fraction;
      index_swap <= sample_swap;
      table_index <= phase[19 -: TABLE_BITS];
    end
  end

endmodule
