// Accumulators: the I and Q macros are read on port B two stages before the
// rotated echo is ready and written on port A in the cycle after the read data
// is registered. When the operation one slot ahead wrote the same word, its
// sum replaces the stale read data. Drain reads hand the old value to the drain
// FIFO and write zero. After reset and after BIST the macros are cleared word
// by word and eight echo slot credits are returned.
module sif_lane_accumulate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        echo_update,
  input  logic        echo_drain,
  input  logic [8:0]  echo_word,

  input  logic [8:0]  cross_word,

  input  logic        rotated_update,
  input  logic        rotated_drain,
  input  logic [8:0]  rotated_word,
  input  logic signed [17:0] rotated_i,
  input  logic signed [17:0] rotated_q,

  output logic        drain_push,
  output logic [31:0] drain_i,
  output logic [31:0] drain_q,

  output logic        credit,

  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_data,
  output logic [31:0] accumulator_i,
  output logic [31:0] accumulator_q
);

  // Clear after reset and after BIST
  logic       clearing;
  logic [8:0] clear_word;
  logic [3:0] credit_count;
  logic [1:0] bist_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_word <= '0;
      credit_count <= '0;
      bist_history <= '0;
    end else begin
      bist_history <= {bist_history[0], bist_en};

      // Start two cycles after BIST_EN falls, since the macros take no access
      // in those cycles.
      if (bist_history == 2'b10) begin
        clearing <= 1'b1;
        clear_word <= '0;
      end else if (clearing) begin
        clear_word <= clear_word + 9'd1;
        if (clear_word == 9'd511) begin
          clearing <= 1'b0;
          credit_count <= 4'd8;
        end
      end else if (credit) begin
        credit_count <= credit_count - 4'd1;
      end
    end
  end

  assign credit = credit_count != '0;

  // Hazard select
  logic        hazard;
  logic        rotated_valid;
  logic        sum_clk;
  logic [31:0] sum_i;
  logic [31:0] sum_q;
  logic [31:0] old_i;
  logic [31:0] old_q;
  logic [31:0] write_i;
  logic [31:0] write_q;

  assign rotated_valid = rotated_update || rotated_drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hazard <= 1'b0;
    end else begin
      hazard <= rotated_valid && cross_word == rotated_word;
    end
  end

  // Accumulate step. Both sums are formed and the hazard picks one at the
  // end, so the select is off the adder path. Each sum is a carry-select adder
  // of 9, 9 and 14 bits, because the addend is 18 bits wide and the upper 14
  // bits only gain the middle carry less the addend's sign.
  function automatic logic [31:0] accumulate(input logic [31:0] old, input logic signed [17:0] addend);
    logic [9:0]  low;
    logic [9:0]  middle;
    logic [13:0] high;
    low = {1'b0, old[8:0]} + {1'b0, addend[8:0]};
    if (low[9]) begin
      middle = {1'b0, old[17:9]} + {1'b0, addend[17:9]} + 10'd1;
    end else begin
      middle = {1'b0, old[17:9]} + {1'b0, addend[17:9]};
    end
    case ({middle[9], addend[17]})
      2'b10: high = old[31:18] + 14'd1;
      2'b01: high = old[31:18] - 14'd1;
      default: high = old[31:18];
    endcase
    return {high, middle[8:0], low[8:0]};
  endfunction

  logic [31:0] read_sum_i;
  logic [31:0] read_sum_q;
  logic [31:0] ahead_sum_i;
  logic [31:0] ahead_sum_q;

  assign read_sum_i = accumulate(accumulator_i, rotated_i);
  assign read_sum_q = accumulate(accumulator_q, rotated_q);
  assign ahead_sum_i = accumulate(sum_i, rotated_i);
  assign ahead_sum_q = accumulate(sum_q, rotated_q);
  assign write_i = rotated_update ? (hazard ? ahead_sum_i : read_sum_i) : '0;
  assign write_q = rotated_update ? (hazard ? ahead_sum_q : read_sum_q) : '0;
  assign old_i = hazard ? sum_i : accumulator_i;
  assign old_q = hazard ? sum_q : accumulator_q;

  sif_clock_gate sum_gate (
    .clk         (clk),
    .enable      (rotated_valid),
    .test_enable (scan_mode),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= write_i;
      sum_q <= write_q;
    end
  end

  assign drain_push = rotated_drain;
  assign drain_i = old_i;
  assign drain_q = old_q;

  // Accumulator macros
  logic       write;
  logic [8:0] write_word;

  assign write = clearing || rotated_valid;
  assign write_word = clearing ? clear_word : rotated_word;

  sif_sram_2p i_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .a_write    (write),
    .a_addr     (write_word),
    .a_data     (write_i),
    .b_read     (echo_update || echo_drain),
    .b_addr     (echo_word),
    .b_data     (accumulator_i),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  sif_sram_2p q_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .a_write    (write),
    .a_addr     (write_word),
    .a_data     (write_q),
    .b_read     (echo_update || echo_drain),
    .b_addr     (echo_word),
    .b_data     (accumulator_q),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

endmodule
