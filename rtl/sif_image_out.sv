// Image store and output stream. The two image macros take the combiner's
// reads and masked writes while filling and the stream's reads while streaming,
// and their BIST ports from a local copy of the BIST bus. A write's data comes
// from the combiner's own registers in the write cycle. The stream reads one
// word ahead: the macro keeps the word on its outputs until the pixel register
// has room, so a 64-bit word leaves every two cycles while img_tready is high.
module sif_image_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        fill_image,
  input  logic        fill_read,
  input  logic        fill_write,
  input  logic [8:0]  fill_address,
  input  logic        fill_half,
  input  logic [31:0] fill_data,
  output logic [63:0] fill_read_data [2],

  input  logic        stream_start,
  output logic        stream_busy,
  output logic        image_done,

  output logic [31:0] img_tdata,
  output logic        img_tvalid,
  input  logic        img_tready,
  output logic        img_tlast,
  output logic        img_tuser,

  input  logic        bist_en,
  input  logic        bist_wr,
  input  logic        bist_rd,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  logic [1:0]  port_read;
  logic [1:0]  port_write;
  logic [8:0]  port_address [2];
  logic [1:0]  port_mask;
  logic        port_clk;
  logic [1:0]  read_latched;
  logic [1:0]  load;
  logic [63:0] read_data [2];

  logic        stream_image;
  logic        stream_read;
  logic [9:0]  stream_address;

  logic        bist_enable;
  logic        bist_write;
  logic        bist_read;
  logic [8:0]  bist_address;
  logic        bist_data;
  logic        bist_clearing;
  logic [2:0]  bist_compare;
  logic [2:0]  bist_expected;

  assign stream_image = ~fill_image;

  // East reset stage, as in the combiner
  logic        reset_n;

  sif_reset_sync east_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (reset_n)
  );

  // Port registers beside the macros
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_read <= '0;
      port_write <= '0;
      port_address[0] <= '0;
      port_address[1] <= '0;
      read_latched <= '0;
    end else begin
      for (int image = 0; image < 2; image++) begin
        if (fill_image == 1'(image)) begin
          port_read[image] <= fill_read;
          port_write[image] <= fill_write;
          port_address[image] <= fill_address;
        end else begin
          port_read[image] <= stream_read;
          port_write[image] <= 1'b0;
          port_address[image] <= stream_address[8:0];
        end
      end
      read_latched <= port_read | {2{bist_read}};
    end
  end

  sif_clock_gate port_gate (
    .clk         (clk),
    .enable      (fill_write),
    .test_enable (scan_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge reset_n) begin
    if (!reset_n) begin
      port_mask <= '0;
    end else begin
      port_mask <= {fill_half, ~fill_half};
    end
  end

  // BIST copy, one register stage like the lanes' inputs. It is also the
  // arrival register of the bus from the west strip, so the clear is taken
  // from the copy too.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      bist_data <= 1'b0;
      bist_clearing <= 1'b0;
      bist_compare <= '0;
      bist_expected <= '0;
      bist_fail <= '0;
    end else begin
      bist_enable <= bist_en;
      bist_write <= bist_wr;
      bist_read <= bist_rd;
      bist_address <= bist_addr;
      bist_data <= bist_wdata;
      bist_clearing <= bist_clear;
      bist_compare <= {bist_compare[1:0], bist_rd};
      bist_expected <= {bist_expected[1:0], bist_expect};
      for (int image = 0; image < 2; image++) begin
        if (bist_clearing) begin
          bist_fail[image] <= 1'b0;
        end else if (bist_compare[2] && read_data[image] != {64{bist_expected[2]}}) begin
          bist_fail[image] <= 1'b1;
        end
      end
    end
  end

  // Macros
  for (genvar image = 0; image < 2; image++) begin : g_image
    sif_sram_1p store (
      .clk        (clk),
      .rst_n      (reset_n),
      .scan_mode  (scan_mode),
      .read       (port_read[image]),
      .write      (port_write[image]),
      .addr       (port_address[image]),
      .data       ({fill_data, fill_data}),
      .mask       ({{32{port_mask[1]}}, {32{port_mask[0]}}}),
      .load       (load[image]),
      .q          (read_data[image]),
      .bist_en    (bist_enable),
      .bist_write (bist_write),
      .bist_read  (bist_read),
      .bist_addr  (bist_address),
      .bist_data  ({64{bist_data}})
    );
  end

  // Both words go to the combiner, which picks one with a register of its own
  assign fill_read_data = read_data;

  // Stream
  logic        fetch_pending;
  logic        fetched;
  logic        word_valid;
  logic        word_half;
  logic [9:0]  pixel;
  logic        output_free;
  logic        take;
  logic        refill;
  logic [63:0] word;
  logic        stream_end;
  logic        output_clk;

  assign word = read_data[stream_image];
  assign output_free = ~img_tvalid | img_tready;
  assign take = word_valid & output_free;
  assign refill = fetched & (~word_valid | (take & word_half));

  // A read may go out only when the macro output will have been taken by the
  // time the read lands.
  assign stream_read = stream_busy & ~stream_address[9] & ~fetch_pending & (~fetched | refill);

  assign stream_end = img_tvalid & img_tready & img_tlast;

  always_comb begin
    for (int image = 0; image < 2; image++) begin
      load[image] = stream_busy && stream_image == 1'(image) ? refill : read_latched[image];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stream_busy <= 1'b0;
      image_done <= 1'b0;
      stream_address <= '0;
      fetch_pending <= 1'b0;
      fetched <= 1'b0;
      word_valid <= 1'b0;
      word_half <= 1'b0;
      pixel <= '0;
      img_tvalid <= 1'b0;
    end else begin
      image_done <= stream_end;
      if (stream_start) begin
        stream_busy <= 1'b1;
        stream_address <= '0;
        pixel <= '0;
      end else begin
        if (stream_end) begin
          stream_busy <= 1'b0;
        end
        if (stream_read) begin
          stream_address <= stream_address + 10'd1;
        end
        if (take) begin
          pixel <= pixel + 10'd1;
        end
      end

      fetch_pending <= stream_read;
      fetched <= fetch_pending | (fetched & ~refill);

      if (refill) begin
        word_valid <= 1'b1;
        word_half <= 1'b0;
      end else if (take) begin
        word_valid <= ~word_half;
        word_half <= 1'b1;
      end

      if (output_free) begin
        img_tvalid <= take;
      end
    end
  end

  // Output register. img_tready arrives late, so the pixel loads through a
  // clock gate and the late take drives the gate rather than every bit.
  sif_clock_gate output_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge reset_n) begin
    if (!reset_n) begin
      img_tdata <= '0;
      img_tuser <= 1'b0;
      img_tlast <= 1'b0;
    end else begin
      img_tdata <= word_half ? word[63:32] : word[31:0];
      img_tuser <= pixel == 10'd0;
      img_tlast <= pixel == 10'd1023;
    end
  end

endmodule
