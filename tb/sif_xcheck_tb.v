// Four-state check: no control output of sif is unknown once reset has acted
`timescale 1ns/1ps

module sif_xcheck_tb;

  reg          clk;
  reg          ring_clk;
  reg          rst_n;
  reg          ring_rst_n;
  reg  [127:0] echo_tdata;
  reg          echo_tvalid;
  reg          echo_tlast;
  reg          echo_tuser;
  reg          img_tready;
  reg          ring_din;
  reg          ring_en;
  reg          ring_upd;
  reg          scan_en;
  reg          scan_mode;
  reg  [9:0]   scan_in;
  wire         echo_tready;
  wire [31:0]  img_tdata;
  wire         img_tvalid;
  wire         img_tlast;
  wire         img_tuser;
  wire         ring_dout;
  wire [9:0]   scan_out;

  sif dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .echo_tdata  (echo_tdata),
    .echo_tvalid (echo_tvalid),
    .echo_tready (echo_tready),
    .echo_tlast  (echo_tlast),
    .echo_tuser  (echo_tuser),
    .img_tdata   (img_tdata),
    .img_tvalid  (img_tvalid),
    .img_tready  (img_tready),
    .img_tlast   (img_tlast),
    .img_tuser   (img_tuser),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_din    (ring_din),
    .ring_en     (ring_en),
    .ring_upd    (ring_upd),
    .ring_dout   (ring_dout),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #4.3475 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #7.31;
    forever #20 ring_clk = ~ring_clk;
  end

  // Judged from the second edge of each reset on
  integer core_edges;
  integer ring_edges;
  integer unknown;

  initial begin
    core_edges = 0;
    ring_edges = 0;
    unknown = 0;
  end

  always @(posedge clk) begin
    core_edges = core_edges + 1;
    if (core_edges > 2 && ^{echo_tready, img_tvalid, img_tlast, img_tuser} === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 5)
        $display("unknown at %0.1f ns: echo_tready %b img_tvalid %b img_tlast %b img_tuser %b",
                 $realtime, echo_tready, img_tvalid, img_tlast, img_tuser);
    end
  end

  always @(posedge ring_clk) begin
    ring_edges = ring_edges + 1;
    if (ring_edges > 2 && ^ring_dout === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 5)
        $display("unknown at %0.1f ns: ring_dout %b", $realtime, ring_dout);
    end
  end

  // Data inputs stay unknown wherever their valid or enable is low
  integer bit_index;
  reg [95:0] request;

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    echo_tdata = {128{1'bx}};
    echo_tvalid = 1'b0;
    echo_tlast = 1'bx;
    echo_tuser = 1'bx;
    img_tready = 1'b1;
    ring_din = 1'bx;
    ring_en = 1'b0;
    ring_upd = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = {10{1'bx}};
    #200;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // A status read over the ring once the accumulators are clear
    repeat (600) @(posedge clk);
    @(negedge ring_clk);
    while (ring_dout !== 1'b0)
      @(negedge ring_clk);
    request = 96'd0;
    for (bit_index = 0; bit_index < 96; bit_index = bit_index + 1) begin
      ring_en = 1'b1;
      ring_din = request[bit_index];
      @(negedge ring_clk);
    end
    ring_en = 1'b0;
    ring_din = 1'bx;
    ring_upd = 1'b1;
    @(negedge ring_clk);
    ring_upd = 1'b0;
    repeat (40) @(negedge ring_clk);
    if (ring_dout !== 1'b0) begin
      $display("the status read did not finish");
      unknown = unknown + 1;
    end
    for (bit_index = 0; bit_index < 96; bit_index = bit_index + 1) begin
      ring_en = 1'b1;
      ring_din = 1'b0;
      @(negedge ring_clk);
    end
    ring_en = 1'b0;
    repeat (20) @(posedge clk);

    if (unknown != 0)
      $display("FAIL xcheck: a control output unknown at %0d of %0d core and %0d ring clock edges", unknown,
               core_edges, ring_edges);
    else
      $display("PASS xcheck: no control output unknown at %0d core and %0d ring clock edges", core_edges,
               ring_edges);
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("FAIL xcheck: no verdict after %0.1f ns", $realtime);
    $finish;
  end

endmodule
