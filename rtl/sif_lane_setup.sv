// Ping setup: prepares the next committed ping while the sequencer issues the
// current one. It fetches the header entry in one cycle and forms the offsets
// of column and row 0 in the next, then steps through the 16 tile columns and
// rows over 18 cycles, keeping the first and last whose offset the window can
// reach, and squares the sonar height by shift and add. The result waits in
// the output registers until the sequencer takes it.
module sif_lane_setup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_id,

  input  logic [3:0]  commit_pointer,
  output logic [2:0]  entry,
  input  logic [17:0] sx,
  input  logic [17:0] sy,
  input  logic [17:0] sz,
  input  logic [11:0] start,
  input  logic        close,
  input  logic        empty,

  input  logic [17:0] x0,
  input  logic [17:0] y0,
  input  logic [15:0] pitch,

  input  logic        take,
  output logic        ready,
  output logic [3:0]  first_column,
  output logic [3:0]  last_column,
  output logic [3:0]  first_row,
  output logic [3:0]  last_row,
  output logic [17:0] dx_first,
  output logic [17:0] dy_first,
  output logic [35:0] sz_square,
  output logic [2:0]  echo_slot,
  output logic        ping_close,
  output logic        ping_empty
);

  logic [3:0]  read_pointer;
  logic        fetching;
  logic        preparing;
  logic        busy;
  logic [4:0]  step;
  logic        begin_ping;
  logic        header_empty;
  logic        column_found;
  logic        row_found;

  // Footprint walk
  logic [17:0] dx;
  logic [17:0] dy;
  logic [18:0] reach;
  logic [17:0] dx_magnitude;
  logic [17:0] dy_magnitude;
  logic        column_in;
  logic        row_in;
  logic [17:0] x_offset;
  logic [17:0] y_offset;

  // Height square
  logic [17:0] multiplicand;
  logic [35:0] product;
  logic [18:0] product_sum;
  logic [17:0] sz_magnitude;

  assign entry = echo_slot;
  assign begin_ping = !fetching && !preparing && !busy && !ready && read_pointer != commit_pointer;

  // Tile origin: lanes 1 and 3 start at image column 16, lanes 2 and 3 at row
  // 16. The lane number is copied here so that it does not fan out from the
  // corridor pins across the lane.
  logic [1:0] tile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile <= '0;
    end else begin
      tile <= lane_id;
    end
  end

  assign x_offset = tile[0] ? {pitch[13:0], 4'b0000} : '0;
  assign y_offset = tile[1] ? {pitch[13:0], 4'b0000} : '0;

  assign dx_magnitude = dx[17] ? -dx : dx;
  assign dy_magnitude = dy[17] ? -dy : dy;
  assign column_in = {1'b0, dx_magnitude} <= reach;
  assign row_in = {1'b0, dy_magnitude} <= reach;

  assign sz_magnitude = multiplicand[17] ? -multiplicand : multiplicand;
  assign product_sum = {1'b0, product[35:18]} + (product[0] ? {1'b0, multiplicand} : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      fetching <= 1'b0;
      preparing <= 1'b0;
      busy <= 1'b0;
      ready <= 1'b0;
      step <= '0;
      dx <= '0;
      dy <= '0;
      reach <= '0;
      multiplicand <= '0;
      product <= '0;
      header_empty <= 1'b0;
      column_found <= 1'b0;
      row_found <= 1'b0;
      first_column <= '0;
      last_column <= '0;
      first_row <= '0;
      last_row <= '0;
      dx_first <= '0;
      dy_first <= '0;
      echo_slot <= '0;
      ping_close <= 1'b0;
    end else if (begin_ping) begin
      read_pointer <= read_pointer + 4'd1;
      fetching <= 1'b1;
      echo_slot <= read_pointer[2:0];
    end else if (fetching) begin
      fetching <= 1'b0;
      preparing <= 1'b1;
      dx <= sx;
      dy <= sy;
      reach <= {1'b0, start, 6'b111111};
      multiplicand <= sz;
      header_empty <= empty;
      ping_close <= close;
    end else if (preparing) begin
      preparing <= 1'b0;
      busy <= 1'b1;
      step <= '0;
      dx <= x0 + x_offset - dx;
      dy <= y0 + y_offset - dy;
      reach <= {reach[18:6] + 13'd126, 6'b111111};
      multiplicand <= sz_magnitude;
      product <= {18'b0, sz_magnitude};
      column_found <= 1'b0;
      row_found <= 1'b0;
    end else if (busy) begin
      step <= step + 5'd1;
      product <= {product_sum, product[17:1]};
      if (!step[4]) begin
        dx <= dx + 18'(pitch);
        dy <= dy + 18'(pitch);
        if (column_in) begin
          last_column <= step[3:0];
          if (!column_found) begin
            first_column <= step[3:0];
            dx_first <= dx;
          end
          column_found <= 1'b1;
        end
        if (row_in) begin
          last_row <= step[3:0];
          if (!row_found) begin
            first_row <= step[3:0];
            dy_first <= dy;
          end
          row_found <= 1'b1;
        end
      end
      if (step == 5'd17) begin
        busy <= 1'b0;
        ready <= 1'b1;
      end
    end else if (take) begin
      ready <= 1'b0;
    end
  end

  assign sz_square = product;
  assign ping_empty = header_empty || !column_found || !row_found;

endmodule
