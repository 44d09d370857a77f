// Two-port 512 x 32 SRAM model with the kit's pins and functional behaviour, and fault hooks
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  reg [31:0] memory [0:511];
  reg [31:0] a_read;
  reg [31:0] b_read;
  reg [8:0]  a_last;
  reg [8:0]  b_last;
  string     path;

  initial path = $sformatf("%m");

  // Faults of this macro, looked up again after every change
  int seen = -1;
  int stuck_slot;
  int coupling_slot;
  int decoder_slot;

  task automatic refresh();
    if (seen != sif_tb_faults::generation) begin
      seen = sif_tb_faults::generation;
      stuck_slot = sif_tb_faults::find(path, sif_tb_faults::STUCK);
      coupling_slot = sif_tb_faults::find(path, sif_tb_faults::COUPLING);
      decoder_slot = sif_tb_faults::find(path, sif_tb_faults::DECODER);
    end
  endtask

  // BIST multiplexer
  wire        a_clk  = A_BIST_EN == 1'b1 ? A_BIST_CLK : A_CLK;
  wire        a_men  = A_BIST_EN == 1'b1 ? A_BIST_MEN : A_MEN;
  wire        a_wen  = A_BIST_EN == 1'b1 ? A_BIST_WEN : A_WEN;
  wire        a_ren  = A_BIST_EN == 1'b1 ? A_BIST_REN : A_REN;
  wire [8:0]  a_addr = A_BIST_EN == 1'b1 ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din  = A_BIST_EN == 1'b1 ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm   = A_BIST_EN == 1'b1 ? A_BIST_BM : A_BM;

  wire        b_clk  = B_BIST_EN == 1'b1 ? B_BIST_CLK : B_CLK;
  wire        b_men  = B_BIST_EN == 1'b1 ? B_BIST_MEN : B_MEN;
  wire        b_wen  = B_BIST_EN == 1'b1 ? B_BIST_WEN : B_WEN;
  wire        b_ren  = B_BIST_EN == 1'b1 ? B_BIST_REN : B_REN;
  wire [8:0]  b_addr = B_BIST_EN == 1'b1 ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din  = B_BIST_EN == 1'b1 ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm   = B_BIST_EN == 1'b1 ? B_BIST_BM : B_BM;

  function automatic [31:0] stuck(input [8:0] address, input [31:0] word);
    int slot;
    stuck = word;
    slot = stuck_slot;
    if (slot >= 0 && address == 9'(sif_tb_faults::victim[slot]))
      stuck[sif_tb_faults::bit_index[slot]] = sif_tb_faults::value[slot];
  endfunction

  function automatic [31:0] fetch(input [8:0] address, input [8:0] last);
    int slot;
    slot = decoder_slot;
    if (slot >= 0 && address == 9'(sif_tb_faults::victim[slot]) && last == 9'(sif_tb_faults::aggressor[slot]))
      fetch = stuck(last, memory[last]);
    else
      fetch = stuck(address, memory[address]);
  endfunction

  task automatic write(input [8:0] address, input [31:0] word);
    int slot;
    slot = coupling_slot;
    if (slot >= 0 && address == 9'(sif_tb_faults::aggressor[slot])
        && memory[address][sif_tb_faults::bit_index[slot]] == 1'b1
        && word[sif_tb_faults::bit_index[slot]] == 1'b0)
      memory[sif_tb_faults::victim[slot]][sif_tb_faults::bit_index[slot]] <= 1'b1;
    memory[address] <= word;
  endtask

  // Ports
  always @(posedge a_clk) begin
    refresh();
    if (a_men == 1'b1 && a_wen == 1'b1) begin
      write(a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
      if (a_ren == 1'b1)
        a_read <= stuck(a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
    end else if (a_men == 1'b1 && a_ren == 1'b1) begin
      a_read <= fetch(a_addr, a_last);
    end
    if (a_men == 1'b1 && (a_wen == 1'b1 || a_ren == 1'b1))
      a_last <= a_addr;
  end

  always @(posedge b_clk) begin
    refresh();
    if (b_men == 1'b1 && b_wen == 1'b1) begin
      write(b_addr, (memory[b_addr] & ~b_bm) | (b_din & b_bm));
      if (b_ren == 1'b1)
        b_read <= stuck(b_addr, (memory[b_addr] & ~b_bm) | (b_din & b_bm));
    end else if (b_men == 1'b1 && b_ren == 1'b1) begin
      b_read <= fetch(b_addr, b_last);
    end
    if (b_men == 1'b1 && (b_wen == 1'b1 || b_ren == 1'b1))
      b_last <= b_addr;
  end

  assign A_DOUT = a_read;
  assign B_DOUT = b_read;

endmodule
