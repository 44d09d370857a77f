// Combiner: adds each drained pixel's weighted power into the filling image.
// Words from the drain chain wait in an eight-word FIFO and are taken at most
// every second cycle, so the squares and the weight product each share one
// set of multipliers over two cycles (I then Q, low then high half). The sum
// is read, added with saturation and written back as a masked half of the
// 64-bit image word, reads on even and writes on odd cycles. No carry runs
// over more than 16 bits in a cycle, and the write cycle itself picks the
// high half of the image sum and saturates. After the last view of an image
// the filling and streaming images swap.
module sif_combiner
  import sif_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        drn_valid,
  input  logic [1:0]  drn_lane,
  input  logic [7:0]  drn_pixel,
  input  logic [31:0] drn_i,
  input  logic [31:0] drn_q,
  output logic [3:0]  drn_hold,

  input  logic        view_write,
  input  logic [15:0] view_weight,
  input  logic [15:0] view_number,
  input  logic        view_image_last,
  output logic        view_popped,

  output logic        fill_image,
  output logic        fill_read,
  output logic        fill_write,
  output logic [8:0]  fill_address,
  output logic        fill_half,
  output logic [31:0] fill_data,
  input  logic [63:0] fill_read_data [2],
  output logic        stream_start,
  input  logic        stream_busy,

  input  logic        bist_running,
  output logic        idle,
  output logic        view_done,
  output logic [15:0] done_view_number
);

  localparam int FIFO_DEPTH = 8;
  localparam int VIEW_DEPTH = 4;

  typedef struct packed {
    logic [1:0]  lane;
    logic [7:0]  pixel;
    logic [31:0] i_folded;
    logic [31:0] q_folded;
  } word_t;

  typedef struct packed {
    logic [15:0] weight;
    logic [15:0] number;
    logic        image_last;
  } view_t;

  typedef struct packed {
    logic [8:0]  address;
    logic        half;
    logic        first;
    logic        view_end;
  } tag_t;

  localparam int TREE_ROWS = 34;

  // East reset stage. The core reset passes through a local stage, so that
  // its release crosses the die into two flops only and the strip's reset
  // tree starts here. The strip leaves reset two cycles after the west strip,
  // in the same cycle as the lanes.
  logic reset_n;

  sif_reset_sync east_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (reset_n)
  );

  // Carry-save reduction: rows are taken three at a time into a sum and a
  // carry row until two are left. Rows are 64-bit fields of one vector.
  function automatic logic [127:0] reduce(input logic [TREE_ROWS*64-1:0] rows, input int count);
    logic [TREE_ROWS*64-1:0] level;
    logic [TREE_ROWS*64-1:0] next;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    int remaining;
    int kept;
    level = rows;
    remaining = count;
    while (remaining > 2) begin
      next = '0;
      kept = 0;
      for (int k = 0; k + 2 < remaining; k += 3) begin
        a = level[64 * k +: 64];
        b = level[64 * (k + 1) +: 64];
        c = level[64 * (k + 2) +: 64];
        next[64 * kept +: 64] = a ^ b ^ c;
        next[64 * (kept + 1) +: 64] = ((a & b) | (a & c) | (b & c)) << 1;
        kept += 2;
      end
      for (int k = remaining - remaining % 3; k < remaining; k++) begin
        next[64 * kept +: 64] = level[64 * k +: 64];
        kept += 1;
      end
      level = next;
      remaining = kept;
    end
    return level[127:0];
  endfunction

  // Input register
  logic        in_valid;
  logic [1:0]  in_lane;
  logic [7:0]  in_pixel;
  logic [31:0] in_i;
  logic [31:0] in_q;
  logic        in_clk;

  sif_clock_gate in_gate (
    .clk         (clk),
    .enable      (drn_valid),
    .test_enable (scan_mode),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk or negedge reset_n) begin
    if (!reset_n) begin
      in_lane <= '0;
      in_pixel <= '0;
      in_i <= '0;
      in_q <= '0;
    end else begin
      in_lane <= drn_lane;
      in_pixel <= drn_pixel;
      in_i <= drn_i;
      in_q <= drn_q;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= drn_valid;
    end
  end

  // Input FIFO. Only the squares are used, so each value is held folded: its
  // sign, then its low bits inverted when negative, which gives the magnitude
  // less one.
  word_t       fifo [FIFO_DEPTH];
  logic [2:0]  fifo_write_pointer;
  logic [2:0]  fifo_read_pointer;
  logic [3:0]  fifo_count;
  logic [3:0]  fifo_count_next;
  word_t       fifo_in;
  word_t       head;
  logic        accept;

  assign fifo_in.lane = in_lane;
  assign fifo_in.pixel = in_pixel;
  assign fifo_in.i_folded = {in_i[31], in_i[30:0] ^ {31{in_i[31]}}};
  assign fifo_in.q_folded = {in_q[31], in_q[30:0] ^ {31{in_q[31]}}};

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic  entry_clk;
    word_t stored;

    sif_clock_gate entry_gate (
      .clk         (clk),
      .enable      (in_valid && fifo_write_pointer == 3'(entry)),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge reset_n) begin
      if (!reset_n) begin
        stored <= '0;
      end else begin
        stored <= fifo_in;
      end
    end

    assign fifo[entry] = stored;
  end

  assign head = fifo[fifo_read_pointer];
  assign fifo_count_next = fifo_count + {3'b0, in_valid} - {3'b0, accept};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (in_valid) begin
        fifo_write_pointer <= fifo_write_pointer + 3'd1;
      end
      if (accept) begin
        fifo_read_pointer <= fifo_read_pointer + 3'd1;
      end
      fifo_count <= fifo_count_next;
    end
  end

  // Drain holds. A lane that has delivered its 256 words of the oldest open
  // view is held until the other lanes have delivered theirs, and every lane
  // is held while fewer than six FIFO entries are free, which covers the
  // words still on their way when a hold rises.
  logic [7:0]  arrived [LANES];
  logic [3:0]  delivered;
  logic [3:0]  delivered_next;

  always_comb begin
    delivered_next = delivered;
    if (in_valid && arrived[in_lane] == 8'd255) begin
      delivered_next[in_lane] = 1'b1;
    end
    if (delivered_next == 4'b1111) begin
      delivered_next = 4'b0000;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        arrived[lane] <= '0;
      end
      delivered <= '0;
      drn_hold <= '0;
    end else begin
      if (in_valid) begin
        arrived[in_lane] <= arrived[in_lane] + 8'd1;
      end
      delivered <= delivered_next;
      drn_hold <= delivered_next | {4{fifo_count_next > 4'd2}};
    end
  end

  // View FIFO entry from the distributor, registered on arrival because it
  // crosses the die
  logic        view_arrived;
  view_t       view_in;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      view_arrived <= 1'b0;
      view_in <= '0;
    end else begin
      view_arrived <= view_write;
      view_in.weight <= view_weight;
      view_in.number <= view_number;
      view_in.image_last <= view_image_last;
    end
  end

  // View FIFO
  view_t       views [VIEW_DEPTH];
  logic [1:0]  view_write_pointer;
  logic [1:0]  view_read_pointer;
  logic [2:0]  views_queued;
  view_t       view;
  logic        view_pop;

  for (genvar entry = 0; entry < VIEW_DEPTH; entry++) begin : g_views
    logic  entry_clk;
    view_t stored;

    sif_clock_gate entry_gate (
      .clk         (clk),
      .enable      (view_arrived && view_write_pointer == 2'(entry)),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge reset_n) begin
      if (!reset_n) begin
        stored <= '0;
      end else begin
        stored <= view_in;
      end
    end

    assign views[entry] = stored;
  end

  assign view = views[view_read_pointer];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      view_write_pointer <= '0;
      view_read_pointer <= '0;
      views_queued <= '0;
    end else begin
      if (view_arrived) begin
        view_write_pointer <= view_write_pointer + 2'd1;
      end
      if (view_pop) begin
        view_read_pointer <= view_read_pointer + 2'd1;
      end
      views_queued <= views_queued + {2'b0, view_arrived} - {2'b0, view_pop};
    end
  end

  // The distributor counts its own view FIFO entries and frees one on this
  // pulse, a register at both ends of the die.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      view_popped <= 1'b0;
    end else begin
      view_popped <= view_pop;
    end
  end

  // Word acceptance
  logic        even_cycle;
  logic [9:0]  word_count;
  logic        view_end;
  logic        image_started;
  logic        swap_pending;
  logic [6:0]  age;

  assign view_end = word_count == 10'd1023;
  assign accept = even_cycle && fifo_count != 4'd0 && views_queued != 3'd0 && !swap_pending;
  assign view_pop = accept && view_end;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      even_cycle <= 1'b1;
      word_count <= '0;
      image_started <= 1'b0;
      done_view_number <= '0;
      age <= '0;
    end else begin
      even_cycle <= ~even_cycle;
      age <= {age[5:0], accept};
      if (accept) begin
        word_count <= word_count + 10'd1;
      end
      if (view_pop) begin
        image_started <= ~view.image_last;
        done_view_number <= view.number;
      end
    end
  end

  // Stage clocks. Every pipeline register loads only in the cycle of its
  // stage, so each group has its own clock gate.
  logic       word_clk;
  logic       x_clk;
  logic       square_clk;
  logic       power_clk;
  logic       weight_clk;
  logic [6:1] stage_clk;

  sif_clock_gate word_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_mode),
    .gated_clk   (word_clk)
  );

  sif_clock_gate x_gate (
    .clk         (clk),
    .enable      (accept | age[0]),
    .test_enable (scan_mode),
    .gated_clk   (x_clk)
  );

  sif_clock_gate square_gate (
    .clk         (clk),
    .enable      (age[0] | age[1]),
    .test_enable (scan_mode),
    .gated_clk   (square_clk)
  );

  sif_clock_gate power_gate (
    .clk         (clk),
    .enable      (age[2] | age[3]),
    .test_enable (scan_mode),
    .gated_clk   (power_clk)
  );

  sif_clock_gate weight_gate (
    .clk         (clk),
    .enable      (age[3] | age[4]),
    .test_enable (scan_mode),
    .gated_clk   (weight_clk)
  );

  for (genvar stage = 1; stage <= 6; stage++) begin : g_stage
    sif_clock_gate stage_gate (
      .clk         (clk),
      .enable      (age[stage]),
      .test_enable (scan_mode),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Word and tag, then the tag follows the word
  logic [31:0] w_q;
  tag_t        w_tag;
  tag_t        t1_tag;
  tag_t        t2_tag;
  tag_t        t3_tag;
  logic [15:0] w_weight;
  logic [15:0] t1_weight;
  logic [15:0] t2_weight;

  always_ff @(posedge word_clk or negedge reset_n) begin
    if (!reset_n) begin
      w_q <= '0;
      w_tag <= '0;
      w_weight <= '0;
    end else begin
      w_q <= head.q_folded;
      w_tag.address <= {head.lane[1], head.pixel[7:4], head.lane[0], head.pixel[3:1]};
      w_tag.half <= head.pixel[0];
      w_tag.first <= ~image_started;
      w_tag.view_end <= view_end;
      w_weight <= view.weight;
    end
  end

  always_ff @(posedge stage_clk[1] or negedge reset_n) begin
    if (!reset_n) begin
      t1_tag <= '0;
      t1_weight <= '0;
    end else begin
      t1_tag <= w_tag;
      t1_weight <= w_weight;
    end
  end

  // Square input, I from the FIFO head and then Q. Every bit feeds about 32
  // products, so the register has a copy. The copy is held inverted, because
  // synthesis merges two equal registers.
  logic [31:0] x_value;
  logic [31:0] x;
  logic [31:0] x_inverted;
  logic [31:0] x_copy;

  assign x_value = age[0] ? w_q : head.i_folded;

  always_ff @(posedge x_clk or negedge reset_n) begin
    if (!reset_n) begin
      x <= '0;
      x_inverted <= '1;
    end else begin
      x <= x_value;
      x_inverted <= ~x_value;
    end
  end

  assign x_copy = ~x_inverted;

  // Squares, I in the first cycle and Q in the second. Row i holds bit i
  // squared and twice its products with the bits above. Each product takes
  // one bit from x and the other from the copy, alternating with the pair,
  // so that the load splits evenly. With m in the low bits and the sign s,
  // the square is m² + s(2m + 1), so the sign adds one row. Q's rows are
  // reduced together with I's square, so the pair holds I² + Q² in
  // carry-save form after the second cycle. The sum is below 2^64 and no
  // carry leaves the tree, so the pair adds up to it exactly.
  logic [TREE_ROWS*64-1:0] square_rows;
  logic [127:0] square_pair;
  logic [63:0] square_sum;
  logic [63:0] square_carry;

  always_comb begin
    square_rows = '0;
    for (int i = 0; i < 31; i++) begin
      square_rows[64 * i + 2 * i] = x[i];
      for (int j = i + 1; j < 31; j++) begin
        square_rows[64 * i + i + j + 1] = (i + j) % 2 == 1 ? x[i] & x_copy[j] : x_copy[i] & x[j];
      end
    end
    if (x_copy[31]) begin
      square_rows[64 * 31 +: 64] = {32'b0, x_copy[30:0], 1'b1};
    end
    if (age[1]) begin
      square_rows[64 * 32 +: 64] = square_sum;
      square_rows[64 * 33 +: 64] = square_carry;
    end
  end

  assign square_pair = reduce(square_rows, TREE_ROWS);

  always_ff @(posedge square_clk or negedge reset_n) begin
    if (!reset_n) begin
      square_sum <= '0;
      square_carry <= '0;
    end else begin
      square_sum <= square_pair[63:0];
      square_carry <= square_pair[127:64];
    end
  end

  // Power in 16-bit pieces. Each piece of the sum and carry rows is added on
  // its own. The operand of the weight product is the low half, as 33 bits
  // and the lower piece's carry into bit 16, and then the high half in the
  // same form. The carry becomes one more row of the product.
  logic [16:0] power_piece [4];
  logic [16:0] high_low;
  logic [15:0] high_high;
  logic [32:0] power;
  logic        power_carry;

  always_comb begin
    for (int piece = 0; piece < 4; piece++) begin
      power_piece[piece] = {1'b0, square_sum[16 * piece +: 16]} + {1'b0, square_carry[16 * piece +: 16]};
    end
  end

  always_ff @(posedge stage_clk[2] or negedge reset_n) begin
    if (!reset_n) begin
      high_low <= '0;
      high_high <= '0;
      t2_weight <= '0;
    end else begin
      high_low <= power_piece[2];
      high_high <= power_piece[3][15:0];
      t2_weight <= t1_weight;
    end
  end

  always_ff @(posedge power_clk or negedge reset_n) begin
    if (!reset_n) begin
      power <= '0;
      power_carry <= 1'b0;
    end else if (age[2]) begin
      power <= {power_piece[1], power_piece[0][15:0]};
      power_carry <= power_piece[0][16];
    end else begin
      power <= {1'b0, high_high, high_low[15:0]};
      power_carry <= high_low[16];
    end
  end

  always_ff @(posedge stage_clk[3] or negedge reset_n) begin
    if (!reset_n) begin
      t2_tag <= '0;
    end else begin
      t2_tag <= t1_tag;
    end
  end

  // Weight product, the low half of the power first, then the high half while
  // the low half's product is shifted down by 32. The low half keeps its
  // carry into bit 32 and the high half takes none, which gives the same
  // total, because the product is linear.
  localparam int WEIGHT_ROWS = 17;

  logic [TREE_ROWS*64-1:0] weight_rows;
  logic [127:0] weight_pair;
  logic [48:0] weight_sum;
  logic [48:0] weight_carry;
  logic [32:0] low_bits;
  logic [16:0] low_upper;
  logic        low_carry;

  always_comb begin
    weight_rows = '0;
    for (int j = 0; j < 16; j++) begin
      if (t2_weight[j]) begin
        weight_rows[64 * j +: 64] = 64'(power) << j;
      end
    end
    if (power_carry) begin
      weight_rows[64 * 16 +: 64] = 64'(t2_weight) << 16;
    end
  end

  assign weight_pair = reduce(weight_rows, WEIGHT_ROWS);
  assign low_bits = {1'b0, weight_sum[31:0]} + {1'b0, weight_carry[31:0]};

  always_ff @(posedge weight_clk or negedge reset_n) begin
    if (!reset_n) begin
      weight_sum <= '0;
      weight_carry <= '0;
    end else begin
      weight_sum <= weight_pair[48:0];
      weight_carry <= weight_pair[112:64];
    end
  end

  always_ff @(posedge stage_clk[4] or negedge reset_n) begin
    if (!reset_n) begin
      low_upper <= '0;
      low_carry <= 1'b0;
    end else begin
      low_upper <= weight_sum[48:32] + weight_carry[48:32];
      low_carry <= low_bits[32];
    end
  end

  // Contribution: the high half's product plus the low half's shifted down,
  // kept as two 16-bit pieces with their carries and a flag for nonzero bits
  // above 32. Both rows are exact below 2^48, so they add up to more than 32
  // bits exactly when one of their upper bits is set.
  logic [TREE_ROWS*64-1:0] scaled_rows;
  logic [127:0] scaled_pair;
  logic [16:0] contribution_low;
  logic [16:0] contribution_high;
  logic        contribution_over;
  logic [3:0]  read_pick;

  always_comb begin
    scaled_rows = '0;
    scaled_rows[63:0] = {15'b0, weight_sum};
    scaled_rows[127:64] = {15'b0, weight_carry};
    scaled_rows[191:128] = {47'b0, low_upper};
  end

  assign scaled_pair = reduce(scaled_rows, 3);

  // The first view of an image reads nothing, and its pick is empty, so that
  // the add below writes the contribution alone.
  always_ff @(posedge stage_clk[5] or negedge reset_n) begin
    if (!reset_n) begin
      contribution_low <= '0;
      contribution_high <= '0;
      contribution_over <= 1'b0;
      t3_tag <= '0;
      read_pick <= '0;
    end else begin
      contribution_low <= {1'b0, scaled_pair[15:0]} + {1'b0, scaled_pair[79:64]} + {16'b0, low_carry};
      contribution_high <= {1'b0, scaled_pair[31:16]} + {1'b0, scaled_pair[95:80]};
      contribution_over <= scaled_pair[47:32] != 16'd0 || scaled_pair[111:96] != 16'd0;
      t3_tag <= t2_tag;
      read_pick <= t2_tag.first ? 4'b0000 : 4'b0001 << {fill_image, t2_tag.half};
    end
  end

  // Read of the image word, skipped in the first view of an image
  assign fill_read = age[3] & ~t1_tag.first;

  // Saturating add. The cycle after the read data lands forms the low half
  // and both high halves, without and with the low half's carry, and the
  // write cycle picks one and saturates.
  logic [31:0] old_pixel;
  logic [16:0] sum_low;
  logic [16:0] sum_high [2];
  logic        saturated;
  logic [16:0] sum_picked;

  // The read data arrives late in the cycle, so the image and half are picked
  // by a one-hot register set a cycle ahead. The images swap only while no
  // word is in the pipeline, so fill_image is settled by then.
  assign old_pixel = {32{read_pick[0]}} & fill_read_data[0][31:0]
                   | {32{read_pick[1]}} & fill_read_data[0][63:32]
                   | {32{read_pick[2]}} & fill_read_data[1][31:0]
                   | {32{read_pick[3]}} & fill_read_data[1][63:32];

  always_ff @(posedge stage_clk[6] or negedge reset_n) begin
    if (!reset_n) begin
      sum_low <= '0;
      sum_high[0] <= '0;
      sum_high[1] <= '0;
      saturated <= 1'b0;
    end else begin
      sum_low <= {1'b0, old_pixel[15:0]} + {1'b0, contribution_low[15:0]};
      sum_high[0] <= {1'b0, old_pixel[31:16]} + {1'b0, contribution_high[15:0]} + {16'b0, contribution_low[16]};
      sum_high[1] <= {1'b0, old_pixel[31:16]} + {1'b0, contribution_high[15:0]} + {15'b0, contribution_low[16], ~contribution_low[16]};
      saturated <= contribution_over | contribution_high[16] | (contribution_low[16] & contribution_high[15:0] == 16'hffff);
    end
  end

  assign sum_picked = sum_low[16] ? sum_high[1] : sum_high[0];

  // The write data goes straight to the macro pins in the write cycle, while
  // the image memory's port registers hold the write and its address.
  assign fill_write = age[6];
  assign fill_address = age[6] ? t3_tag.address : t1_tag.address;
  assign fill_half = age[6] ? t3_tag.half : t1_tag.half;
  assign fill_data = saturated | sum_picked[16] ? 32'hffff_ffff : {sum_picked[15:0], sum_low[15:0]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      view_done <= 1'b0;
    end else begin
      view_done <= age[6] & t3_tag.view_end;
    end
  end

  // Image swap, once the image's last write has gone and the other image has
  // finished streaming
  logic swap;
  logic bist_arrived;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_arrived <= 1'b0;
    end else begin
      bist_arrived <= bist_running;
    end
  end

  assign swap = swap_pending && age == 7'd0 && !stream_busy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      swap_pending <= 1'b0;
      fill_image <= 1'b0;
      stream_start <= 1'b0;
    end else begin
      stream_start <= swap;
      if (accept && view_end && view.image_last) begin
        swap_pending <= 1'b1;
      end else if (swap) begin
        swap_pending <= 1'b0;
      end
      if (bist_arrived) begin
        fill_image <= 1'b0;
      end else if (swap) begin
        fill_image <= ~fill_image;
      end
    end
  end

  // Idle for the configuration, which registers it again on arrival. A view
  // written by the distributor shows here as busy three cycles later, while
  // the distributor itself stays busy for seven cycles after the beat that
  // closed the view, so the block is never seen idle too early.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~view_arrived & ~in_valid & fifo_count == 4'd0 & views_queued == 3'd0 & age == 7'd0 & ~swap_pending & ~stream_start & ~stream_busy;
    end
  end

endmodule
