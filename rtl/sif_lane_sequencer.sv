// Sequencer: issues one operation a cycle into the update pipeline. Updates
// walk the footprint box in raster order, and drain reads of the closed view
// slot go in after every 16 updates or in any free cycle between pings. An
// operation waits while an issued one on the same accumulator word is exactly
// two cycles ahead, and the slot switch at a view end waits for the previous
// drain to finish. The word two cycles ahead is compared a cycle early, while
// it is still in the issue register, against every candidate that the next
// cycle can have.
module sif_lane_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        restart,
  input  logic [15:0] pitch,

  input  logic        ready,
  input  logic [3:0]  first_column,
  input  logic [3:0]  last_column,
  input  logic [3:0]  first_row,
  input  logic [3:0]  last_row,
  input  logic [17:0] dx_first,
  input  logic [17:0] dy_first,
  input  logic [35:0] sz_square,
  input  logic [2:0]  echo_slot,
  input  logic        ping_close,
  input  logic        ping_empty,
  output logic        take,

  input  logic        drain_sent,

  output logic        issue_update,
  output logic        issue_drain,
  output logic        issue_last,
  output logic [8:0]  issue_word,
  output logic [2:0]  issue_slot,
  output logic [17:0] issue_dx,
  output logic [17:0] issue_dy,
  output logic [35:0] issue_sz_square
);

  // Current ping
  logic        active;
  logic        empty;
  logic        close;
  logic [3:0]  row;
  logic [3:0]  column;
  logic [3:0]  column_start;
  logic [3:0]  column_end;
  logic [3:0]  row_end;
  logic [17:0] dx_start;
  logic [17:0] dx;
  logic [17:0] dy;
  logic [35:0] height_square;
  logic [2:0]  slot;

  // View and drain
  logic        view_slot;
  logic        draining;
  logic [7:0]  drain_pixel;
  logic        switch_held;
  logic [2:0]  drain_credit;
  logic [3:0]  update_count;
  logic        drain_due;

  logic [8:0]  update_word;
  logic [8:0]  drain_word;
  logic        issuing;
  logic        drain_ready;
  logic        do_drain;
  logic        do_update;
  logic        do_marker;
  logic        at_row_end;
  logic        on_last_row;
  logic        ping_end;
  logic        close_view;
  logic        drain_done;
  logic        switch_slot;

  assign update_word = {view_slot, row, column};
  assign drain_word = {~view_slot, drain_pixel};

  // Word two cycles ahead
  logic [7:0] next_pixel;
  logic       ahead_valid;
  logic       ahead_slot;
  logic       ahead_held;
  logic       ahead_next;
  logic       ahead_first;
  logic       ahead_drain_held;
  logic       ahead_drain_next;
  logic       update_took;
  logic       update_advanced;
  logic       drain_advanced;
  logic       update_hazard;
  logic       drain_hazard;

  assign next_pixel = at_row_end ? {row + 4'd1, column_start} : {row, column + 4'd1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
      ahead_slot <= 1'b0;
      ahead_held <= 1'b0;
      ahead_next <= 1'b0;
      ahead_first <= 1'b0;
      ahead_drain_held <= 1'b0;
      ahead_drain_next <= 1'b0;
      update_took <= 1'b0;
      update_advanced <= 1'b0;
      drain_advanced <= 1'b0;
    end else begin
      ahead_valid <= issue_update || issue_drain;
      ahead_slot <= issue_word[8];
      ahead_held <= issue_word[7:0] == {row, column};
      ahead_next <= issue_word[7:0] == next_pixel;
      ahead_first <= issue_word[7:0] == {first_row, first_column};
      ahead_drain_held <= issue_word[7:0] == drain_pixel;
      ahead_drain_next <= issue_word[7:0] == drain_pixel + 8'd1;
      update_took <= take;
      update_advanced <= do_update;
      drain_advanced <= do_drain;
    end
  end

  assign update_hazard = ahead_valid && ahead_slot == view_slot &&
                         (update_took ? ahead_first : update_advanced ? ahead_next : ahead_held);
  assign drain_hazard = ahead_valid && ahead_slot != view_slot &&
                        (drain_advanced ? ahead_drain_next : ahead_drain_held);

  // Issue choice
  assign issuing = active && !switch_held;
  assign drain_ready = draining && drain_credit != 3'd0 && !drain_hazard;
  assign do_drain = drain_ready && (!issuing || drain_due);
  assign do_update = issuing && !empty && !do_drain && !update_hazard;
  assign do_marker = issuing && empty && !do_drain;

  assign ping_end = (do_update && at_row_end && on_last_row) || do_marker;
  assign take = ready && (!active || ping_end);

  // View end
  assign close_view = ping_end && close;
  assign drain_done = do_drain && drain_pixel == 8'd255;
  assign switch_slot = (close_view && !draining) || (switch_held && drain_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      row <= '0;
      column <= '0;
      at_row_end <= 1'b0;
      on_last_row <= 1'b0;
      dx <= '0;
      dy <= '0;
    end else if (restart) begin
      active <= 1'b0;
    end else begin
      if (do_update) begin
        if (at_row_end) begin
          row <= row + 4'd1;
          column <= column_start;
          dx <= dx_start;
          dy <= dy + 18'(pitch);
          at_row_end <= column_start == column_end;
          on_last_row <= row + 4'd1 == row_end;
        end else begin
          column <= column + 4'd1;
          dx <= dx + 18'(pitch);
          at_row_end <= column + 4'd1 == column_end;
        end
      end
      if (ping_end) begin
        active <= 1'b0;
      end
      if (take) begin
        active <= 1'b1;
        row <= first_row;
        column <= first_column;
        at_row_end <= first_column == last_column;
        on_last_row <= first_row == last_row;
        dx <= dx_first;
        dy <= dy_first;
      end
    end
  end

  // Constants of the current ping
  logic ping_clk;

  sif_clock_gate ping_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_mode),
    .gated_clk   (ping_clk)
  );

  always_ff @(posedge ping_clk or negedge rst_n) begin
    if (!rst_n) begin
      empty <= 1'b0;
      close <= 1'b0;
      column_start <= '0;
      column_end <= '0;
      row_end <= '0;
      dx_start <= '0;
      height_square <= '0;
      slot <= '0;
    end else begin
      empty <= ping_empty;
      close <= ping_close;
      column_start <= first_column;
      column_end <= last_column;
      row_end <= last_row;
      dx_start <= dx_first;
      height_square <= sz_square;
      slot <= echo_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_slot <= 1'b0;
      draining <= 1'b0;
      drain_pixel <= '0;
      switch_held <= 1'b0;
      drain_credit <= 3'd4;
      update_count <= '0;
      drain_due <= 1'b0;
    end else if (restart) begin
      view_slot <= 1'b0;
      draining <= 1'b0;
      drain_pixel <= '0;
      switch_held <= 1'b0;
      drain_credit <= 3'd4;
      update_count <= '0;
      drain_due <= 1'b0;
    end else begin
      drain_credit <= drain_credit - 3'(do_drain) + 3'(drain_sent);
      if (do_update) begin
        update_count <= update_count + 4'd1;
      end
      if (do_drain) begin
        drain_due <= 1'b0;
      end else if (do_update && update_count == 4'd15 && draining) begin
        drain_due <= 1'b1;
      end
      if (do_drain) begin
        drain_pixel <= drain_pixel + 8'd1;
      end
      if (switch_slot) begin
        view_slot <= ~view_slot;
        draining <= 1'b1;
        switch_held <= 1'b0;
      end else begin
        if (close_view) begin
          switch_held <= 1'b1;
        end
        if (drain_done) begin
          draining <= 1'b0;
        end
      end
    end
  end

  // Issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_update <= 1'b0;
      issue_drain <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      issue_update <= do_update;
      issue_drain <= do_drain;
      issue_last <= ping_end;
    end
  end

  logic issue_clk;

  sif_clock_gate issue_gate (
    .clk         (clk),
    .enable      (do_update || do_drain),
    .test_enable (scan_mode),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_word <= '0;
      issue_slot <= '0;
      issue_dx <= '0;
      issue_dy <= '0;
      issue_sz_square <= '0;
    end else begin
      issue_word <= do_drain ? drain_word : update_word;
      issue_slot <= slot;
      issue_dx <= dx;
      issue_dy <= dy;
      issue_sz_square <= height_square;
    end
  end

endmodule
