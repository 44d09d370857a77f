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
  input  logic [3:0]  rotated_update_i,
  input  logic [3:0]  rotated_update_q,
  input  logic        rotated_sign_i,
  input  logic        rotated_sign_q,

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
  logic        hit;
  logic [3:0]  hazard_i;
  logic [3:0]  hazard_q;
  logic        rotated_valid;
  logic        sum_clk;
  logic [31:0] sum_i;
  logic [31:0] sum_q;
  logic [31:0] old_i;
  logic [31:0] old_q;
  logic [31:0] write_i;
  logic [31:0] write_q;

  assign rotated_valid = rotated_update || rotated_drain;
  assign hit = rotated_valid && cross_word == rotated_word;

  // The hazard flag is registered once for each byte of both words, because
  // one flop would drive 128 mux inputs spread along both 685 um macro edges.
  // The copies are kept, so that synthesis cannot merge them again.
  for (genvar b = 0; b < 4; b++) begin : hazard_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hazard_i[b] <= 1'b0;
      end else begin
        hazard_i[b] <= hit;
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hazard_q[b] <= 1'b0;
      end else begin
        hazard_q[b] <= hit;
      end
    end
  end

  // Accumulate step. Both sums are formed and the hazard picks one at the
  // end, so the select is off the adder path. Each sum is a carry-select adder
  // of 9, 9 and 14 bits, because the addend is 18 bits wide and the upper 14
  // bits only gain the middle carry less the addend's sign. The low and middle
  // blocks take their carries from a Sklansky prefix of generate and propagate
  // terms, and the middle carry is the middle group terms with the low carry.
  // Both candidates of the upper bits are formed from the old value and the
  // sign before that carry arrives, so it only picks one. The top byte reads
  // its own copy of the sign.
  function automatic logic [17:0] prefix(input logic [8:0] bit_generate, input logic [8:0] bit_propagate);
    logic [8:0] group_generate;
    logic [8:0] group_propagate;
    group_generate = bit_generate;
    group_propagate = bit_propagate;
    for (int level = 0; level < 4; level++) begin
      for (int k = 0; k < 9; k++) begin
        if (k[level]) begin
          group_generate[k] = group_generate[k] | group_propagate[k] & group_generate[((k >> level) << level) - 1];
          group_propagate[k] = group_propagate[k] & group_propagate[((k >> level) << level) - 1];
        end
      end
    end
    return {group_propagate, group_generate};
  endfunction

  function automatic logic [31:0] accumulate(input logic [31:0] old, input logic signed [17:0] addend, input logic top_sign);
    logic [17:0] bit_generate;
    logic [17:0] bit_propagate;
    logic [8:0]  low_generate;
    logic [8:0]  low_propagate;
    logic [8:0]  middle_generate;
    logic [8:0]  middle_propagate;
    logic        low_carry;
    logic        middle_carry;
    logic [8:0]  low;
    logic [8:0]  middle;
    logic [13:0] sign;
    logic [13:0] upper;
    logic [13:0] increment;
    logic [13:0] decrement;
    logic [13:0] high;

    // Low and middle blocks
    bit_generate = old[17:0] & addend;
    bit_propagate = old[17:0] ^ addend;
    {low_propagate, low_generate} = prefix(bit_generate[8:0], bit_propagate[8:0]);
    {middle_propagate, middle_generate} = prefix(bit_generate[17:9], bit_propagate[17:9]);
    low_carry = low_generate[8];
    middle_carry = middle_generate[8] | middle_propagate[8] & low_carry;
    low = bit_propagate[8:0] ^ {low_generate[7:0], 1'b0};
    middle = bit_propagate[17:9] ^ ({middle_generate[7:0], 1'b0} | {middle_propagate[7:0], 1'b1} & {9{low_carry}});

    // High block
    sign = {{8{top_sign}}, {6{addend[17]}}};
    upper = old[31:18];
    increment = upper + 14'd1;
    decrement = upper - 14'd1;
    if (middle_carry) begin
      high = upper & sign | increment & ~sign;
    end else begin
      high = decrement & sign | upper & ~sign;
    end
    return {high, middle, low};
  endfunction

  logic [31:0] read_sum_i;
  logic [31:0] read_sum_q;
  logic [31:0] ahead_sum_i;
  logic [31:0] ahead_sum_q;

  assign read_sum_i = accumulate(accumulator_i, rotated_i, rotated_sign_i);
  assign read_sum_q = accumulate(accumulator_q, rotated_q, rotated_sign_q);
  assign ahead_sum_i = accumulate(sum_i, rotated_i, rotated_sign_i);
  assign ahead_sum_q = accumulate(sum_q, rotated_q, rotated_sign_q);

  // Select per byte, from the copies beside it
  for (genvar b = 0; b < 4; b++) begin : byte_select
    assign write_i[8 * b +: 8] = rotated_update_i[b] ? (hazard_i[b] ? ahead_sum_i[8 * b +: 8] : read_sum_i[8 * b +: 8]) : '0;
    assign write_q[8 * b +: 8] = rotated_update_q[b] ? (hazard_q[b] ? ahead_sum_q[8 * b +: 8] : read_sum_q[8 * b +: 8]) : '0;
    assign old_i[8 * b +: 8] = hazard_i[b] ? sum_i[8 * b +: 8] : accumulator_i[8 * b +: 8];
    assign old_q[8 * b +: 8] = hazard_q[b] ? sum_q[8 * b +: 8] : accumulator_q[8 * b +: 8];
  end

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
