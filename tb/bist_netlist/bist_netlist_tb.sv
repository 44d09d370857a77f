// Memory BIST over the ring on the final netlists of both levels, with at most one stuck cell
`timescale 1ns/1ps

module bist_netlist_tb;

  import bist_netlist_record::*;

  localparam real RING_PERIOD = 40.0;
  localparam int OPERATIONS = 5120;
  localparam int ENTRY_CYCLES = 2;
  localparam int EXIT_CYCLES = 2;
  localparam int POLLS = 60;

  // Clocks: clk at 8.695 ns, ring_clk at 40 ns from an odd phase
  logic clk;
  logic ring_clk;

  initial begin
    clk = 1'b0;
    forever begin
      #4.348 clk = 1'b1;
      #4.347 clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #7.31;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  always @(negedge clk)
    cycle++;

  // Design
  logic rst_n;
  logic ring_rst_n;
  logic ring_din;
  logic ring_en;
  logic ring_upd;
  logic ring_dout;
  logic echo_tready;
  logic img_tvalid;
  logic scan_mode;

  sif dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .echo_tdata  ('0),
    .echo_tvalid (1'b0),
    .echo_tready (echo_tready),
    .echo_tlast  (1'b0),
    .echo_tuser  (1'b0),
    .img_tdata   (),
    .img_tvalid  (img_tvalid),
    .img_tready  (1'b1),
    .img_tlast   (),
    .img_tuser   (),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_din    (ring_din),
    .ring_en     (ring_en),
    .ring_upd    (ring_upd),
    .ring_dout   (ring_dout),
    .scan_en     (1'b0),
    .scan_mode   (scan_mode),
    .scan_in     ('0),
    .scan_out    ()
  );

  sif_tb_ring_host host (
    .ring_clk  (ring_clk),
    .ring_dout (ring_dout),
    .ring_din  (ring_din),
    .ring_en   (ring_en),
    .ring_upd  (ring_upd)
  );

  // Result
  string label;
  int fault;
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("error: %s", text);
  endtask

  task automatic finish();
    if (host.errors != 0)
      fail($sformatf("%0d ring host errors", host.errors));
    if (errors == 0)
      $display("BIST_NETLIST PASS %s", label);
    else
      $display("BIST_NETLIST FAIL %s: %0d errors", label, errors);
    $finish;
  endtask

  function automatic string describe(input logic [95:0] status);
    return $sformatf("done %b running %b idle %b fail %05h", status[1], status[2], status[4], status[33:16]);
  endfunction

  // Watchdog
  initial begin
    #2ms;
    fail("watchdog: the run did not end within 2 ms");
    finish();
  end

  // Stuck cell, one in each macro by its fail bit, word, bit and value spread
  // over the runs
  int word;
  int position;
  bit level;

  initial begin
    fault = -1;
    void'($value$plusargs("fault=%d", fault));
    label = "fault none";
    if (fault >= 0 && fault < MACROS) begin
      word = (fault * 37 + 5) % 512;
      position = (fault * 7 + 3) % (fault < 16 ? 32 : 64);
      level = fault % 2 == 0;
      sif_tb_faults::plant(0, sif_tb_faults::STUCK, owner_of(fault), target_of(fault), word, 0, position, level);
      label = $sformatf("fault %0d (%s %s word %03h bit %0d stuck at %0d)", fault, owner_of(fault),
                        target_of(fault), word, position, level);
    end else if (fault >= MACROS) begin
      label = $sformatf("fault %0d", fault);
      fail("no macro has this fail bit");
    end
  end

  // Run
  logic [95:0] request;
  logic [95:0] status;
  logic [17:0] expected;
  int busy;

  initial begin
    // The resets start with scan_mode high, which opens every clock gate and
    // bypasses the reset synchronizers, so every flop is clocked while its
    // reset is low. The cell models take an asynchronous reset only at an edge
    // of its net, and a net whose random start value is already low gives none.
    scan_mode = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    scan_mode = 1'b0;
    repeat (10) @(posedge ring_clk);
    host.ready_limit = 4000;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    armed = 1'b1;
    if (errors != 0)
      finish();

    request = '0;
    host.command(request, status, busy);
    $display("status after reset: %s", describe(status));
    if (status[1] !== 1'b0 || status[2] !== 1'b0 || status[33:16] !== '0)
      fail("BIST done, running or fail bits set after reset");

    // Start, served once the accumulator clear after reset has finished
    request = 96'd2;
    host.command(request, status, busy);
    $display("BIST start served after %0d ring cycles: %s", busy, describe(status));
    if (status[2] !== 1'b1 || status[1] !== 1'b0)
      fail("BIST is not running after its start");

    // Poll for done
    request = '0;
    for (int poll = 0; poll < POLLS; poll++) begin
      host.command(request, status, busy);
      if (status[1] === 1'b1 || host.errors != 0)
        break;
    end
    $display("status at the end: %s", describe(status));
    if (status[1] !== 1'b1)
      fail($sformatf("BIST never set done in %0d status reads", POLLS));
    if (status[2] !== 1'b0)
      fail("BIST still running with done set");

    expected = fault >= 0 && fault < MACROS ? 18'(1) << fault : '0;
    if (status[33:16] !== expected)
      fail($sformatf("fail bits %05h, expected %05h", status[33:16], expected));
    check_macros();
    $display("RESULT fail %05h expected %05h enabled %0d to %0d operations %0d to %0d", status[33:16], expected,
             enabled_cycles.min()[0], enabled_cycles.max()[0], operations.min()[0], operations.max()[0]);
    finish();
  end

  // March C- at the pins of every macro
  task automatic check_macros();
    for (int index = 0; index < MACROS; index++) begin
      string name;
      name = index < 16 ? $sformatf("lane %0d macro %0d", index / 4, index % 4) : $sformatf("image %0d", index - 16);
      $display("macro %-16s enabled %0d cycles, %0d operations from cycle %0d to %0d, %0d read mismatches%s  %s",
               name, enabled_cycles[index], operations[index], operation_first[index], operation_last[index],
               mismatches[index], faulted[index] ? ", stuck cell" : "", path[index]);
      if (registered[index] != 1) begin
        fail($sformatf("%s: %0d instances found in the netlists", name, registered[index]));
        continue;
      end
      if (order_errors[index] != 0)
        fail($sformatf("%s: %0d wrong operations, first: %s", name, order_errors[index], first_error[index]));
      if (operations[index] != OPERATIONS)
        fail($sformatf("%s: %0d operations, expected %0d", name, operations[index], OPERATIONS));
      if (enabled_cycles[index] != OPERATIONS + ENTRY_CYCLES + EXIT_CYCLES)
        fail($sformatf("%s: BIST_EN high for %0d cycles, expected %0d", name, enabled_cycles[index],
                       OPERATIONS + ENTRY_CYCLES + EXIT_CYCLES));
      if (operation_first[index] != enabled_first[index] + ENTRY_CYCLES
          || operation_last[index] != enabled_last[index] - EXIT_CYCLES)
        fail($sformatf("%s: operations not %0d cycles inside BIST_EN", name, ENTRY_CYCLES));
      if (operation_first[index] != operation_first[0])
        fail($sformatf("%s: first operation in cycle %0d, lane 0's even bank in %0d", name,
                       operation_first[index], operation_first[0]));
      if (faulted[index] != (index == fault))
        fail($sformatf("%s: stuck cell %s", name, faulted[index] ? "planted here" : "not planted here"));
      if ((mismatches[index] != 0) != (index == fault))
        fail($sformatf("%s: %0d read mismatches at the pins", name, mismatches[index]));
    end
  endtask

endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist bist_netlist_monitor #(.WIDTH(32), .TWO_PORT(1'b1)) monitor (
  .A_BIST_CLK  (A_BIST_CLK),
  .A_BIST_EN   (A_BIST_EN),
  .A_BIST_MEN  (A_BIST_MEN),
  .A_BIST_WEN  (A_BIST_WEN),
  .A_BIST_REN  (A_BIST_REN),
  .A_BIST_ADDR (A_BIST_ADDR),
  .A_BIST_DIN  (A_BIST_DIN),
  .A_BIST_BM   (A_BIST_BM),
  .A_DOUT      (A_DOUT),
  .B_BIST_EN   (B_BIST_EN),
  .B_BIST_MEN  (B_BIST_MEN),
  .B_BIST_WEN  (B_BIST_WEN),
  .B_BIST_REN  (B_BIST_REN),
  .B_BIST_ADDR (B_BIST_ADDR),
  .B_DOUT      (B_DOUT)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist bist_netlist_monitor #(.WIDTH(64), .TWO_PORT(1'b0)) monitor (
  .A_BIST_CLK  (A_BIST_CLK),
  .A_BIST_EN   (A_BIST_EN),
  .A_BIST_MEN  (A_BIST_MEN),
  .A_BIST_WEN  (A_BIST_WEN),
  .A_BIST_REN  (A_BIST_REN),
  .A_BIST_ADDR (A_BIST_ADDR),
  .A_BIST_DIN  (A_BIST_DIN),
  .A_BIST_BM   (A_BIST_BM),
  .A_DOUT      (A_DOUT),
  .B_BIST_EN   (1'b0),
  .B_BIST_MEN  (1'b0),
  .B_BIST_WEN  (1'b0),
  .B_BIST_REN  (1'b0),
  .B_BIST_ADDR (9'd0),
  .B_DOUT      (64'd0)
);
