// Configuration ring: 96-bit shift register on ring_clk and its side of the
// crossing. An update copies the shift register into the held request word
// and raises the request. When the core's acknowledge arrives through the
// synchronizer, the held status word is loaded as the response and the request
// drops. The ring stays busy until it sees the acknowledge low again.
module sif_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_mode,

  input  logic        ring_din,
  input  logic        ring_en,
  input  logic        ring_upd,
  output logic        ring_dout,

  output logic        request,
  output logic [95:0] request_word,
  input  logic        acknowledge,
  input  logic [95:0] status_word
);

  logic        acknowledge_sync;
  logic        busy;
  logic        update;
  logic        shift;
  logic        respond;
  logic [95:0] shifter;
  logic        shifter_clk;
  logic        request_clk;

  // The preset keeps the ring busy after its reset until the core's real
  // acknowledge has been seen low.
  sif_sync #(
    .RESET_VALUE (1'b1)
  ) acknowledge_synchronizer (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign busy = request | acknowledge_sync;
  assign update = ring_upd & ~busy;
  assign shift = ring_en & ~ring_upd & ~busy;
  assign respond = request & acknowledge_sync;

  // Request level
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (update) begin
      request <= 1'b1;
    end else if (respond) begin
      request <= 1'b0;
    end
  end

  // Shift register
  sif_clock_gate shifter_gate (
    .clk         (ring_clk),
    .enable      (shift | respond),
    .test_enable (scan_mode),
    .gated_clk   (shifter_clk)
  );

  always_ff @(posedge shifter_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shifter <= '0;
    end else if (respond) begin
      shifter <= status_word;
    end else begin
      shifter <= {ring_din, shifter[95:1]};
    end
  end

  assign ring_dout = busy | shifter[0];

  // Condition of the status word's crossing: the core holds the word over the
  // ring cycle that ends in its load. It holds from the first ring reset on,
  // because before it the state is whatever power-up left, so the check waits
  // for that reset. The flag exists in simulation only and has no load.
  bit ring_reset_seen = 1'b0;
  always @(negedge ring_rst_n) begin
    ring_reset_seen = 1'b1;
  end
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !ring_reset_seen) respond |-> status_word == $past(status_word));

  // Held request word
  sif_clock_gate request_gate (
    .clk         (ring_clk),
    .enable      (update),
    .test_enable (scan_mode),
    .gated_clk   (request_clk)
  );

  // No reset on purpose: the core may be reading this word when ring_rst_n
  // asserts, and a reset of the ring alone must never change it.
  always_ff @(posedge request_clk) begin
    request_word <= shifter;
  end

endmodule
