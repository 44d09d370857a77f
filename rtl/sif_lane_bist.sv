// Lane side of March C-: retimes the BIST command and keeps a sticky fail bit per macro
module sif_lane_bist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_en,
  input  logic        bist_wr,
  input  logic        bist_rd,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail,

  output logic        macro_en,
  output logic        macro_write,
  output logic        macro_read,
  output logic [8:0]  macro_addr,
  output logic [31:0] macro_data,

  input  logic [31:0] even_sample,
  input  logic [31:0] odd_sample,
  input  logic [31:0] accumulator_i,
  input  logic [31:0] accumulator_q
);

  // The command crosses the corridor from the top, so it is registered here
  // before it reaches the macros. The expected background comes with the read
  // and follows it for the two cycles until the read data is registered.
  logic       data_bit;
  logic       clear;
  logic [2:0] read_history;
  logic [2:0] expect_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_en <= 1'b0;
      macro_write <= 1'b0;
      macro_addr <= '0;
      data_bit <= 1'b0;
      clear <= 1'b0;
      read_history <= '0;
      expect_history <= '0;
    end else begin
      macro_en <= bist_en;
      macro_write <= bist_wr;
      macro_addr <= bist_addr;
      data_bit <= bist_wdata;
      clear <= bist_clear;
      read_history <= {read_history[1:0], bist_rd};
      expect_history <= {expect_history[1:0], bist_expect};
    end
  end

  assign macro_read = read_history[0];
  assign macro_data = {32{data_bit}};

  // Compare against the background
  logic [31:0] background;
  logic [3:0]  mismatch;

  assign background = {32{expect_history[2]}};
  assign mismatch[0] = even_sample != background;
  assign mismatch[1] = odd_sample != background;
  assign mismatch[2] = accumulator_i != background;
  assign mismatch[3] = accumulator_q != background;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (clear) begin
      bist_fail <= '0;
    end else if (read_history[2]) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
