// Single-port 512 x 64 image macro, read data taken into a register at the pins
module sif_sram_1p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        read,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] data,
  input  logic [63:0] mask,
  input  logic        load,
  output logic [63:0] q,

  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_data
);

  logic [63:0] dout;
  logic        q_clk;

  RM_IHPSG13_1P_512x64_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (read | write),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_read | bist_write),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read data register
  sif_clock_gate q_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_mode),
    .gated_clk   (q_clk)
  );

  // The macro keeps its output until the next read, so load may come any
  // number of cycles after the read. The access takes most of the cycle, so
  // nothing sits between the pins and this register.
  always_ff @(posedge q_clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= dout;
    end
  end

endmodule
