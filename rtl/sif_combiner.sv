// Combiner: adds each drained pixel's weighted power into the filling image.
// Words from the drain chain wait in an eight-word FIFO and are taken at most
// every second cycle, so the squares and the weight product each share one
// set of multipliers over two cycles (I then Q, low then high half). The sum
// is read, added with saturation and written back as a masked half of the
// 64-bit image word, reads on even and writes on odd cycles. After the last
// view of an image the filling and streaming images swap.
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
    logic [31:0] i_magnitude;
    logic [31:0] q_magnitude;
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

  // Input FIFO, holding magnitudes since only the squares are used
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
  assign fifo_in.i_magnitude = in_i[31] ? 32'd0 - in_i : in_i;
  assign fifo_in.q_magnitude = in_q[31] ? 32'd0 - in_q : in_q;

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
  logic       square_clk;
  logic       weight_clk;
  logic [5:1] stage_clk;

  sif_clock_gate word_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_mode),
    .gated_clk   (word_clk)
  );

  sif_clock_gate square_gate (
    .clk         (clk),
    .enable      (age[0] | age[1]),
    .test_enable (scan_mode),
    .gated_clk   (square_clk)
  );

  sif_clock_gate weight_gate (
    .clk         (clk),
    .enable      (age[3] | age[4]),
    .test_enable (scan_mode),
    .gated_clk   (weight_clk)
  );

  for (genvar stage = 1; stage <= 5; stage++) begin : g_stage
    sif_clock_gate stage_gate (
      .clk         (clk),
      .enable      (age[stage]),
      .test_enable (scan_mode),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Magnitudes and tag, held for two cycles, then the tag follows the word
  logic [31:0] w_i;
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
      w_i <= '0;
      w_q <= '0;
      w_tag <= '0;
      w_weight <= '0;
    end else begin
      w_i <= head.i_magnitude;
      w_q <= head.q_magnitude;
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

  // Squares, I in the first cycle and Q in the second. Q's partial products
  // are reduced together with I's square, so the pair holds I² + Q² in
  // carry-save form after the second cycle.
  logic [31:0] x;
  logic [TREE_ROWS*64-1:0] square_rows;
  logic [127:0] square_pair;
  logic [63:0] square_sum;
  logic [63:0] square_carry;

  assign x = age[1] ? w_q : w_i;

  always_comb begin
    square_rows = '0;
    for (int i = 0; i < 32; i++) begin
      if (x[i]) begin
        square_rows[64 * i +: 64] = (64'd1 << (2 * i)) | ((64'(x) >> (i + 1)) << (2 * i + 2));
      end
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

  // Power, the low half first and the high half with its carry a cycle later
  logic [32:0] power_low_sum;
  logic [31:0] power_low;
  logic        power_low_carry;
  logic [31:0] high_sum;
  logic [31:0] high_carry;
  logic [31:0] power_high;

  assign power_low_sum = {1'b0, square_sum[31:0]} + {1'b0, square_carry[31:0]};

  always_ff @(posedge stage_clk[2] or negedge reset_n) begin
    if (!reset_n) begin
      power_low <= '0;
      power_low_carry <= 1'b0;
      high_sum <= '0;
      high_carry <= '0;
    end else begin
      power_low <= power_low_sum[31:0];
      power_low_carry <= power_low_sum[32];
      high_sum <= square_sum[63:32];
      high_carry <= square_carry[63:32];
    end
  end

  always_ff @(posedge stage_clk[3] or negedge reset_n) begin
    if (!reset_n) begin
      power_high <= '0;
      t2_tag <= '0;
      t2_weight <= '0;
    end else begin
      power_high <= high_sum + high_carry + {31'b0, power_low_carry};
      t2_tag <= t1_tag;
      t2_weight <= t1_weight;
    end
  end

  // Weight product, the low half of the power first, then the high half while
  // the low half's product is shifted down by 32
  logic [31:0] y;
  logic [15:0] weight;
  logic [TREE_ROWS*64-1:0] weight_rows;
  logic [127:0] weight_pair;
  logic [47:0] weight_sum;
  logic [47:0] weight_carry;
  logic [32:0] low_bits;
  logic [15:0] low_upper;
  logic        low_carry;

  assign y = age[3] ? power_low : power_high;
  assign weight = age[3] ? t1_weight : t2_weight;

  always_comb begin
    weight_rows = '0;
    for (int j = 0; j < 16; j++) begin
      if (weight[j]) begin
        weight_rows[64 * j +: 64] = 64'(y) << j;
      end
    end
  end

  assign weight_pair = reduce(weight_rows, 16);
  assign low_bits = {1'b0, weight_sum[31:0]} + {1'b0, weight_carry[31:0]};

  always_ff @(posedge weight_clk or negedge reset_n) begin
    if (!reset_n) begin
      weight_sum <= '0;
      weight_carry <= '0;
    end else begin
      weight_sum <= weight_pair[47:0];
      weight_carry <= weight_pair[111:64];
    end
  end

  always_ff @(posedge stage_clk[4] or negedge reset_n) begin
    if (!reset_n) begin
      low_upper <= '0;
      low_carry <= 1'b0;
    end else begin
      low_upper <= weight_sum[47:32] + weight_carry[47:32];
      low_carry <= low_bits[32];
    end
  end

  // Contribution: the high half's product plus the low half's shifted down,
  // saturated to 32 bits. Both sums are exact below 2^48, so the upper bits
  // are nonzero exactly when the contribution saturates.
  logic [TREE_ROWS*64-1:0] scaled_rows;
  logic [127:0] scaled_pair;
  logic [32:0] scaled_low;
  logic [3:0]  read_pick;
  logic [15:0] scaled_upper;
  logic [31:0] contribution;

  always_comb begin
    scaled_rows = '0;
    scaled_rows[63:0] = {16'b0, weight_sum};
    scaled_rows[127:64] = {16'b0, weight_carry};
    scaled_rows[191:128] = {48'b0, low_upper};
  end

  assign scaled_pair = reduce(scaled_rows, 3);
  assign scaled_low = {1'b0, scaled_pair[31:0]} + {1'b0, scaled_pair[95:64]} + {32'b0, low_carry};
  assign scaled_upper = scaled_pair[47:32] + scaled_pair[111:96];

  always_ff @(posedge stage_clk[5] or negedge reset_n) begin
    if (!reset_n) begin
      contribution <= '0;
      t3_tag <= '0;
      read_pick <= '0;
    end else begin
      contribution <= scaled_upper != 16'd0 || scaled_low[32] ? 32'hffff_ffff : scaled_low[31:0];
      t3_tag <= t2_tag;
      read_pick <= 4'b0001 << {fill_image, t2_tag.half};
    end
  end

  // Read of the image word, skipped in the first view of an image
  assign fill_read = age[3] & ~t1_tag.first;

  // Saturating add and masked write
  logic [31:0] old_pixel;
  logic [16:0] sum_low;
  logic [16:0] sum_high;
  logic [16:0] sum_high_carried;
  logic [32:0] sum;

  // The read data arrives late in the cycle, so the image and half are picked
  // by a one-hot register set a cycle ahead. The images swap only while no
  // word is in the pipeline, so fill_image is settled by then.
  assign old_pixel = {32{read_pick[0]}} & fill_read_data[0][31:0]
                   | {32{read_pick[1]}} & fill_read_data[0][63:32]
                   | {32{read_pick[2]}} & fill_read_data[1][31:0]
                   | {32{read_pick[3]}} & fill_read_data[1][63:32];

  // Both upper sums are formed before the lower carry is known.
  assign sum_low = {1'b0, old_pixel[15:0]} + {1'b0, contribution[15:0]};
  assign sum_high = {1'b0, old_pixel[31:16]} + {1'b0, contribution[31:16]};
  assign sum_high_carried = {1'b0, old_pixel[31:16]} + {1'b0, contribution[31:16]} + 17'd1;
  assign sum = {sum_low[16] ? sum_high_carried : sum_high, sum_low[15:0]};

  assign fill_write = age[6];
  assign fill_address = age[6] ? t3_tag.address : t1_tag.address;
  assign fill_half = age[6] ? t3_tag.half : t1_tag.half;
  assign fill_data = t3_tag.first ? contribution : (sum[32] ? 32'hffff_ffff : sum[31:0]);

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
