// Drain output: buffers drained words and inserts them into the drain chain in
// the lane's own slot, one cycle in eight. After the last word of a view the
// lane keeps quiet for 16 cycles so that the hold raised by that word has
// reached it, and from then on sends only while drn_hold is low.
module sif_lane_drain
  import sif_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        restart,
  input  logic [1:0]  lane_id,

  input  logic        push,
  input  logic [31:0] push_i,
  input  logic [31:0] push_q,
  output logic        sent,

  input  logic        hold,

  input  logic        chain_in_valid,
  input  logic [1:0]  chain_in_lane,
  input  logic        chain_in_slot,
  input  logic [7:0]  chain_in_pixel,
  input  logic [31:0] chain_in_i,
  input  logic [31:0] chain_in_q,

  output logic        chain_out_valid,
  output logic [1:0]  chain_out_lane,
  output logic        chain_out_slot,
  output logic [7:0]  chain_out_pixel,
  output logic [31:0] chain_out_i,
  output logic [31:0] chain_out_q
);

  localparam int DEPTH = 4;

  // Word FIFO
  logic [31:0] entry_i [DEPTH];
  logic [31:0] entry_q [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : word_entry
    logic entry_clk;

    sif_clock_gate entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == entry),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    logic [31:0] word_i;
    logic [31:0] word_q;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_i <= '0;
        word_q <= '0;
      end else begin
        word_i <= push_i;
        word_q <= push_q;
      end
    end

    assign entry_i[entry] = word_i;
    assign entry_q[entry] = word_q;
  end

  // Chain slot and guard
  logic [2:0] slot_count;
  logic       hold_seen;
  logic [4:0] guard;
  logic [7:0] pixel;
  logic       view_slot;

  assign sent = count != '0 && slot_count == drain_slot(lane_id) && guard == '0 && !hold_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      slot_count <= '0;
      hold_seen <= 1'b0;
      guard <= '0;
      pixel <= '0;
      view_slot <= 1'b0;
    end else begin
      slot_count <= slot_count + 3'd1;
      hold_seen <= hold;
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (sent) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(sent);
      if (restart) begin
        guard <= '0;
        pixel <= '0;
        view_slot <= 1'b0;
      end else if (sent) begin
        pixel <= pixel + 8'd1;
        if (pixel == 8'd255) begin
          guard <= 5'd16;
          view_slot <= ~view_slot;
        end
      end else if (guard != '0) begin
        guard <= guard - 5'd1;
      end
    end
  end

  // Chain register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
      chain_out_lane <= '0;
      chain_out_slot <= 1'b0;
      chain_out_pixel <= '0;
      chain_out_i <= '0;
      chain_out_q <= '0;
    end else if (sent) begin
      chain_out_valid <= 1'b1;
      chain_out_lane <= lane_id;
      chain_out_slot <= view_slot;
      chain_out_pixel <= pixel;
      chain_out_i <= entry_i[read_pointer];
      chain_out_q <= entry_q[read_pointer];
    end else begin
      chain_out_valid <= chain_in_valid;
      chain_out_lane <= chain_in_lane;
      chain_out_slot <= chain_in_slot;
      chain_out_pixel <= chain_in_pixel;
      chain_out_i <= chain_in_i;
      chain_out_q <= chain_in_q;
    end
  end

endmodule
