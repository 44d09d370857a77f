// Host side of the configuration ring
`timescale 1ns/1ps

module sif_tb_ring_host (
  input  logic ring_clk,
  input  longint cycle,
  input  logic ring_dout,
  output logic ring_din,
  output logic ring_en,
  output logic ring_upd
);

  localparam real PERIOD = 40.0;
  localparam int WORD = 96;

  int ready_limit;
  int errors;
  bit pending;
  longint update_time;

  // Every answered request, with the clk cycles of its update and of its
  // answer, for the bench to judge the response
  typedef struct packed {
    logic [WORD-1:0] request;
    logic [WORD-1:0] response;
    longint updated;
    longint answered;
  } transfer_t;

  transfer_t transfer;
  transfer_t answers [$];

  initial begin
    ring_din = 1'b0;
    ring_en = 1'b0;
    ring_upd = 1'b0;
    ready_limit = 200000;
    errors = 0;
    pending = 1'b0;
    update_time = 0;
    falling_edge = -1.0;
    with_shift = 1'b0;
  end

  task automatic error(input string text);
    errors++;
    $display("ring host: %s (%0t)", text, $time);
  endtask

  realtime falling_edge;

  always @(negedge ring_clk)
    falling_edge = $realtime;

  // The host drives its inputs and samples ring_dout at falling edges of
  // ring_clk, and every task ends at one. A caller that stands elsewhere is
  // moved to the next one first, or a bit driven just after a rising edge
  // would be replaced before any edge takes it.
  task automatic wait_ready(output int cycles);
    cycles = 0;
    if ($realtime != falling_edge)
      @(negedge ring_clk);
    while (ring_dout !== 1'b0) begin
      @(negedge ring_clk);
      cycles++;
      if (cycles == ready_limit) begin
        error($sformatf("ring_dout stayed busy for %0d cycles", cycles));
        return;
      end
    end
  endtask

  // Bit 0 is on ring_dout before the first shift, bit k after the k-th
  task automatic shift(input logic [WORD-1:0] word_in, output logic [WORD-1:0] word_out);
    word_out[0] = ring_dout;
    for (int bit_index = 0; bit_index < WORD; bit_index++) begin
      ring_en = 1'b1;
      ring_din = word_in[bit_index];
      @(negedge ring_clk);
      if (bit_index < WORD - 1)
        word_out[bit_index + 1] = ring_dout;
    end
    ring_en = 1'b0;
    ring_din = 1'b0;
  endtask

  // With with_shift set, ring_en is high in the update cycle too, which the
  // ring must take as an update alone.
  bit with_shift;

  task automatic update();
    ring_upd = 1'b1;
    ring_en = with_shift;
    ring_din = 1'b1;
    @(posedge ring_clk);
    update_time = $time;
    transfer.updated = cycle;
    @(negedge ring_clk);
    ring_upd = 1'b0;
    ring_en = 1'b0;
    ring_din = 1'b0;
  endtask

  // Shifts a request in, reading out the response that waits in the ring,
  // and starts the transfer. busy counts the cycles until the new response.
  task automatic issue(input logic [WORD-1:0] request, output logic [WORD-1:0] previous,
                       output int busy);
    int waited;
    wait_ready(waited);
    shift(request, previous);
    if (pending)
      keep(previous);
    else
      previous = 'x;
    transfer.request = request;
    update();
    if (ring_dout !== 1'b1)
      error("ring_dout is not busy in the cycle after ring_upd");
    wait_ready(busy);
    served();
  endtask

  task automatic served();
    transfer.answered = cycle;
    pending = 1'b1;
  endtask

  task automatic keep(input logic [WORD-1:0] response);
    transfer.response = response;
    answers.push_back(transfer);
  endtask

  function automatic bit next_answer(output logic [WORD-1:0] request, output logic [WORD-1:0] response,
                                     output longint updated, output longint answered);
    transfer_t oldest;
    if (answers.size() == 0)
      return 1'b0;
    oldest = answers.pop_front();
    request = oldest.request;
    response = oldest.response;
    updated = oldest.updated;
    answered = oldest.answered;
    return 1'b1;
  endfunction

  task automatic collect(output logic [WORD-1:0] response);
    logic [WORD-1:0] unused;
    unused = '0;
    if (!pending)
      error("no response waits in the ring");
    shift(unused, response);
    keep(response);
    pending = 1'b0;
    if (response[0] !== 1'b0)
      error("bit 0 of a response is not 0");
  endtask

  task automatic command(input logic [WORD-1:0] request, output logic [WORD-1:0] response,
                         output int busy);
    logic [WORD-1:0] previous;
    issue(request, previous, busy);
    collect(response);
  endtask

  // A request that is shifted in and started, with no wait for its end.
  // A response that waits in the ring is read out on the way and kept.
  task automatic start_behind(input logic [WORD-1:0] request, output logic [WORD-1:0] previous);
    int waited;
    wait_ready(waited);
    shift(request, previous);
    if (pending)
      keep(previous);
    else
      previous = 'x;
    transfer.request = request;
    update();
    pending = 1'b0;
  endtask

  task automatic start(input logic [WORD-1:0] request);
    logic [WORD-1:0] previous;
    start_behind(request, previous);
  endtask

  // The end of a transfer that start began
  task automatic finish(output logic [WORD-1:0] response, output int busy);
    wait_ready(busy);
    served();
    collect(response);
  endtask

  // The end of a transfer, with ring_en and ring_upd toggling until
  // ring_dout reads 0, all of which the ring must ignore
  task automatic finish_noisy(output logic [WORD-1:0] response, output int busy);
    busy = 0;
    while (ring_dout !== 1'b0) begin
      ring_en = 1'($urandom);
      ring_din = 1'($urandom);
      ring_upd = busy % 5 == 4;
      @(negedge ring_clk);
      busy++;
      if (busy == ready_limit) begin
        error($sformatf("ring_dout stayed busy for %0d cycles", busy));
        break;
      end
    end
    ring_en = 1'b0;
    ring_din = 1'b0;
    ring_upd = 1'b0;
    served();
    collect(response);
  endtask

  // Part of a request, for a transfer that a reset abandons
  task automatic shift_part(input logic [WORD-1:0] request, input int bits);
    int waited;
    wait_ready(waited);
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      ring_en = 1'b1;
      ring_din = request[bit_index];
      @(negedge ring_clk);
    end
    ring_en = 1'b0;
    ring_din = 1'b0;
  endtask

  task automatic scramble(input int cycles);
    for (int step = 0; step < cycles; step++) begin
      ring_din = 1'($urandom);
      ring_en = 1'($urandom);
      ring_upd = ($urandom % 8) == 0;
      @(negedge ring_clk);
    end
    ring_din = 1'b0;
    ring_en = 1'b0;
    ring_upd = 1'b0;
  endtask

endmodule
