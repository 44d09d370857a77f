// Range unit: forms r² = dx² + dy² + sz² in three stages and takes its floor
// square root in nine more, two root bits a stage. Each square is split at bit
// 9 into three partial products that are summed in the next stage. A root stage
// tries the three nonzero digits against the remainder in parallel and keeps
// the largest that fits, so only one subtractor lies on its path.
module sif_lane_range (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        issue_update,
  input  logic        issue_drain,
  input  logic        issue_last,
  input  logic [8:0]  issue_word,
  input  logic [2:0]  issue_slot,
  input  logic [17:0] issue_dx,
  input  logic [17:0] issue_dy,
  input  logic [35:0] issue_sz_square,

  output logic        range_update,
  output logic        range_drain,
  output logic        range_last,
  output logic [8:0]  range_word,
  output logic [2:0]  range_slot,
  output logic [17:0] range
);

  localparam int STAGES = 12;

  // Operation context, stage 0 is the issue register
  logic       update [STAGES + 1];
  logic       drain [STAGES + 1];
  logic       last [STAGES + 1];
  logic [8:0] word [STAGES + 1];
  logic [2:0] slot [STAGES + 1];
  logic       stage_clk [1:STAGES];

  assign update[0] = issue_update;
  assign drain[0] = issue_drain;
  assign last[0] = issue_last;
  assign word[0] = issue_word;
  assign slot[0] = issue_slot;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : pipeline_stage
    sif_clock_gate stage_gate (
      .clk         (clk),
      .enable      (update[stage - 1] || drain[stage - 1] || last[stage - 1]),
      .test_enable (scan_mode),
      .gated_clk   (stage_clk[stage])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        update[stage] <= 1'b0;
        drain[stage] <= 1'b0;
        last[stage] <= 1'b0;
      end else begin
        update[stage] <= update[stage - 1];
        drain[stage] <= drain[stage - 1];
        last[stage] <= last[stage - 1];
      end
    end

    logic [8:0] stage_word;
    logic [2:0] stage_slot;

    always_ff @(posedge stage_clk[stage] or negedge rst_n) begin
      if (!rst_n) begin
        stage_word <= '0;
        stage_slot <= '0;
      end else begin
        stage_word <= word[stage - 1];
        stage_slot <= slot[stage - 1];
      end
    end

    assign word[stage] = stage_word;
    assign slot[stage] = stage_slot;
  end

  // Stage 1: partial products of both squares
  logic signed [8:0]  dx_high;
  logic signed [8:0]  dy_high;
  logic signed [9:0]  dx_low;
  logic signed [9:0]  dy_low;
  logic [16:0] dx_high_high;
  logic [16:0] dy_high_high;
  logic signed [18:0] dx_high_low;
  logic signed [18:0] dy_high_low;
  logic [17:0] dx_low_low;
  logic [17:0] dy_low_low;
  logic [35:0] height_square;

  assign dx_high = issue_dx[17:9];
  assign dy_high = issue_dy[17:9];
  assign dx_low = {1'b0, issue_dx[8:0]};
  assign dy_low = {1'b0, issue_dy[8:0]};

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      dx_high_high <= '0;
      dy_high_high <= '0;
      dx_high_low <= '0;
      dy_high_low <= '0;
      dx_low_low <= '0;
      dy_low_low <= '0;
      height_square <= '0;
    end else begin
      dx_high_high <= 17'(dx_high * dx_high);
      dy_high_high <= 17'(dy_high * dy_high);
      dx_high_low <= 19'(dx_high * dx_low);
      dy_high_low <= 19'(dy_high * dy_low);
      dx_low_low <= issue_dx[8:0] * issue_dx[8:0];
      dy_low_low <= issue_dy[8:0] * issue_dy[8:0];
      height_square <= issue_sz_square;
    end
  end

  // Stage 2: dx² and dy² + sz²
  logic [34:0] dx_square;
  logic [35:0] dy_height_square;

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      dx_square <= '0;
      dy_height_square <= '0;
    end else begin
      dx_square <= 35'({dx_high_high, 18'b0} + {{6{dx_high_low[18]}}, dx_high_low, 10'b0} + 35'(dx_low_low));
      dy_height_square <= {1'b0, dy_high_high, 18'b0} + {{7{dy_high_low[18]}}, dy_high_low, 10'b0} + 36'(dy_low_low) + height_square;
    end
  end

  // Stage 3: r²
  logic [35:0] radicand [10];
  logic [17:0] root [10];
  logic [18:0] remainder [10];

  logic [35:0] range_square;

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      range_square <= '0;
    end else begin
      range_square <= 36'(dx_square) + dy_height_square;
    end
  end

  assign radicand[0] = range_square;
  assign root[0] = '0;
  assign remainder[0] = '0;

  // Stages 4 to 12: two root bits each
  for (genvar step = 0; step < 9; step++) begin : root_step
    logic [23:0] trial;
    logic [23:0] root_wide;
    logic [23:0] fit_one;
    logic [23:0] fit_two;
    logic [23:0] fit_three;
    logic [1:0]  digit;
    logic [23:0] left;

    assign trial = {1'b0, remainder[step], radicand[step][35:32]};
    assign root_wide = 24'(root[step]);

    // Digit d fits when trial >= (4·root + d)² - 16·root², that is
    // 8·root + 1, 16·root + 4 and 24·root + 9 for d = 1, 2, 3.
    assign fit_one = trial - ((root_wide << 3) + 24'd1);
    assign fit_two = trial - ((root_wide << 4) + 24'd4);
    assign fit_three = trial - ((root_wide << 4) + (root_wide << 3) + 24'd9);

    always_comb begin
      if (!fit_three[23]) begin
        digit = 2'd3;
        left = fit_three;
      end else if (!fit_two[23]) begin
        digit = 2'd2;
        left = fit_two;
      end else if (!fit_one[23]) begin
        digit = 2'd1;
        left = fit_one;
      end else begin
        digit = 2'd0;
        left = trial;
      end
    end

    logic [17:0] next_root;
    logic [18:0] next_remainder;
    logic [35:0] next_radicand;

    always_ff @(posedge stage_clk[step + 4] or negedge rst_n) begin
      if (!rst_n) begin
        next_root <= '0;
        next_remainder <= '0;
        next_radicand <= '0;
      end else begin
        next_root <= {root[step][15:0], digit};
        next_remainder <= left[18:0];
        next_radicand <= {radicand[step][31:0], 4'b0000};
      end
    end

    assign root[step + 1] = next_root;
    assign remainder[step + 1] = next_remainder;
    assign radicand[step + 1] = next_radicand;
  end

  assign range_update = update[STAGES];
  assign range_drain = drain[STAGES];
  assign range_last = last[STAGES];
  assign range_word = word[STAGES];
  assign range_slot = slot[STAGES];
  assign range = root[9];

endmodule
