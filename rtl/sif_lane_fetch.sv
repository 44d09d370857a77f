// Echo banks: written by ingress on port A, read for the sample pair on port B
module sif_lane_fetch (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bank_write,
  input  logic [8:0]  bank_addr,
  input  logic [31:0] even_write_data,
  input  logic [31:0] odd_write_data,

  input  logic        fetch,
  input  logic [8:0]  even_addr,
  input  logic [8:0]  odd_addr,
  output logic [31:0] even_sample,
  output logic [31:0] odd_sample,

  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_data
);

  sif_sram_2p even_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .a_write    (bank_write),
    .a_addr     (bank_addr),
    .a_data     (even_write_data),
    .b_read     (fetch),
    .b_addr     (even_addr),
    .b_data     (even_sample),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  sif_sram_2p odd_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .a_write    (bank_write),
    .a_addr     (bank_addr),
    .a_data     (odd_write_data),
    .b_read     (fetch),
    .b_addr     (odd_addr),
    .b_data     (odd_sample),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

endmodule
