// Two-port 512 x 32 macro: port A writes, port B reads into a register at the pins
module sif_sram_2p (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_write,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_data,

  input  logic        b_read,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_data,

  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_data
);

  logic [31:0] b_dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (a_write),
    .A_WEN       (a_write),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_write),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_read),
    .B_WEN       (1'b0),
    .B_REN       (b_read),
    .B_ADDR      (b_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b0}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_read),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );

  // The read access takes most of the cycle, so the data goes straight into
  // this register with no logic in front of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_data <= '0;
    end else begin
      b_data <= b_dout;
    end
  end

endmodule
