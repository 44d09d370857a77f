// Image stream sink: drives img_tready and checks every pixel and the AXI4-Stream rules
`timescale 1ns/1ps

module sif_tb_image_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic [31:0] img_tdata,
  input  logic        img_tvalid,
  input  logic        img_tlast,
  input  logic        img_tuser,
  output logic        img_tready
);

  localparam int MAX_IMAGES = 8;
  localparam int PIXELS = 1024;
  localparam int REPORTED = 6;

  logic [31:0] file [0:MAX_IMAGES*PIXELS];
  logic [31:0] expected [0:MAX_IMAGES*PIXELS-1];
  longint first_pixel [0:MAX_IMAGES-1];
  longint last_pixel [0:MAX_IMAGES-1];
  int matched [0:MAX_IMAGES-1];
  int expected_images;
  int received;
  int pixel;
  int mismatches;
  int errors;
  bit armed;
  bit either;
  bit hold_low;
  int ready_percent;
  bit differs [0:1];

  logic stalled;
  logic [33:0] stalled_beat;

  initial begin
    img_tready = 1'b0;
    expected_images = 0;
    received = 0;
    pixel = 0;
    mismatches = 0;
    errors = 0;
    armed = 1'b0;
    either = 1'b0;
    hold_low = 1'b0;
    ready_percent = 100;
    stalled = 1'b0;
    stalled_beat = '0;
    reset_seen = 1'b0;
    differs[0] = 1'b0;
    differs[1] = 1'b0;
  end

  task automatic error(input string text);
    errors++;
    $display("image sink: %s (cycle %0d)", text, cycle);
  endtask

  // Expected images
  task automatic append(input string folder);
    int images_in_file;
    file[0] = '0;
    $readmemh({folder, "/images.hex"}, file);
    images_in_file = int'(file[0]);
    if (expected_images + images_in_file > MAX_IMAGES)
      error($sformatf("%s/images.hex holds %0d images, which do not fit", folder, images_in_file));
    for (int image = 0; image < images_in_file && expected_images < MAX_IMAGES; image++) begin
      for (int place = 0; place < PIXELS; place++)
        expected[expected_images * PIXELS + place] = file[1 + image * PIXELS + place];
      expected_images++;
    end
  endtask

  task automatic load(input string folder);
    expected_images = 0;
    received = 0;
    pixel = 0;
    either = 1'b0;
    append(folder);
  endtask

  // Each image received must equal one of the first two expected ones
  task automatic load_either(input string first, input string second);
    load(first);
    append(second);
    either = 1'b1;
  endtask

  // Ready patterns
  always @(negedge clk) begin
    if (hold_low)
      img_tready <= 1'b0;
    else if (ready_percent >= 100)
      img_tready <= 1'b1;
    else
      img_tready <= ($urandom % 100) < ready_percent;
  end

  // Pixel check
  task automatic take(input logic [31:0] data, input logic last, input logic user);
    int row;
    int column;
    int lane;
    if (!either && received >= expected_images) begin
      error($sformatf("pixel %0d of an unexpected image %0d", pixel, received));
      return;
    end
    if (pixel == 0)
      first_pixel[received % MAX_IMAGES] = cycle;
    if (user != (pixel == 0))
      error($sformatf("img_tuser is %0d on pixel %0d of image %0d", user, pixel, received));
    if (last != (pixel == PIXELS - 1))
      error($sformatf("img_tlast is %0d on pixel %0d of image %0d", last, pixel, received));
    row = pixel / 32;
    column = pixel % 32;
    lane = 2 * (row / 16) + column / 16;
    if (either) begin
      for (int candidate = 0; candidate < 2; candidate++)
        if (data !== expected[candidate * PIXELS + pixel])
          differs[candidate] = 1'b1;
    end else if (data !== expected[received * PIXELS + pixel]) begin
      mismatches++;
      if (mismatches <= REPORTED)
        error($sformatf("image %0d pixel %0d (row %0d, column %0d, lane %0d) is %08h, expected %08h",
                        received, pixel, row, column, lane, data, expected[received * PIXELS + pixel]));
      else
        errors++;
    end
    pixel++;
    if (pixel == PIXELS) begin
      last_pixel[received % MAX_IMAGES] = cycle;
      if (either) begin
        matched[received % MAX_IMAGES] = !differs[0] ? 0 : !differs[1] ? 1 : -1;
        if (differs[0] && differs[1])
          error($sformatf("image %0d equals neither expected image", received));
        differs[0] = 1'b0;
        differs[1] = 1'b0;
      end
      received++;
      pixel = 0;
    end
  endtask

  // Stream rules: a stalled beat stays valid and unchanged, and nothing is
  // offered while the core is in reset
  logic reset_seen;

  always @(posedge clk) begin
    reset_seen <= !rst_n;
    if (armed && !rst_n) begin
      if (reset_seen && img_tvalid !== 1'b0)
        error("img_tvalid is not low during rst_n");
      stalled <= 1'b0;
      pixel = 0;
      differs[0] = 1'b0;
      differs[1] = 1'b0;
    end else if (armed) begin
      if (img_tvalid === 1'bx || (img_tvalid && (img_tlast === 1'bx || img_tuser === 1'bx)))
        error("an image stream control output is unknown");
      if (stalled && (!img_tvalid || {img_tuser, img_tlast, img_tdata} != stalled_beat))
        error("a beat offered on the image stream changed or vanished before img_tready");
      if (img_tvalid && img_tready)
        take(img_tdata, img_tlast, img_tuser);
      stalled <= img_tvalid && !img_tready;
      stalled_beat <= {img_tuser, img_tlast, img_tdata};
    end
  end

endmodule
