// Shared formats of the echo chain, drain chain and datapath
package sif_pkg;

  // Echo chain
  localparam int ECHO_WIDTH = 128;

  typedef enum logic [2:0] {
    KIND_HEADER0 = 3'd0,
    KIND_HEADER1 = 3'd1,
    KIND_SAMPLE  = 3'd2,
    KIND_LAST    = 3'd3,
    KIND_CONFIG  = 3'd4,
    KIND_ABORT   = 3'd5
  } chain_kind_t;

  // Header beat 0
  localparam int HDR0_SX_LSB     = 0;
  localparam int HDR0_SY_LSB     = 32;
  localparam int HDR0_SZ_LSB     = 64;
  localparam int HDR0_VIEW_LSB   = 96;
  localparam int HDR0_WEIGHT_LSB = 112;

  // Header beat 1
  localparam int HDR1_START_STRIDE    = 16;
  localparam int HDR1_VIEW_LAST_BIT   = 64;
  localparam int HDR1_IMAGE_LAST_BIT  = 65;

  // Configuration beat
  localparam int CFG_X0_LSB         = 0;
  localparam int CFG_Y0_LSB         = 32;
  localparam int CFG_PITCH_LSB      = 64;
  localparam int CFG_PHASE_STEP_LSB = 96;

  // Abort beat
  localparam int ABORT_VIEW_LAST_BIT  = 0;
  localparam int ABORT_IMAGE_LAST_BIT = 1;

  // Field widths
  localparam int COORD_WIDTH      = 18;
  localparam int PITCH_WIDTH      = 16;
  localparam int PHASE_STEP_WIDTH = 16;
  localparam int START_WIDTH      = 12;
  localparam int VIEW_WIDTH       = 16;
  localparam int WEIGHT_WIDTH     = 16;
  localparam int SAMPLE_WIDTH     = 16;
  localparam int ACC_WIDTH        = 32;

  // Geometry and memories
  localparam int LANES       = 4;
  localparam int TILE_SIDE   = 16;
  localparam int TILE_PIXELS = 256;
  localparam int IMAGE_SIDE  = 32;
  localparam int ECHO_SLOTS  = 8;
  localparam int WINDOW_SAMPLES = 128;
  localparam int SRAM_ADDR_WIDTH = 9;
  localparam int SRAM_DATA_WIDTH = 32;

  // Drain chain
  localparam int PIXEL_WIDTH = 8;
  localparam int DRAIN_PERIOD = 8;

  // Lane L may put a word on the drain chain only when the slot count
  // (cycles since reset, modulo 8) equals this value.
  function automatic logic [2:0] drain_slot(input logic [1:0] lane);
    drain_slot = 3'(3 * lane + 3);
  endfunction

endpackage
