// Almandine-CAPRX shared sizes and formats
package caprx_pkg;

  // Equalizer length, set from the first synthesis (3 to 7 accepted): 3 gave
  // the synthesized tile count nearest the planned 26,000 cells
  localparam int EQ_TAPS = 3;

  // Sample vector
  localparam int LANES = 4;
  localparam int BANDS = 3;
  localparam int TILES = LANES * BANDS;
  localparam int SAMPLES_PER_VECTOR = 8;
  localparam int SAMPLE_BITS = 6;
  localparam int VECTOR_BITS = SAMPLES_PER_VECTOR * SAMPLE_BITS;

  // Matched filters
  localparam int MF_TAPS = 16;
  localparam int MF_TAP_BITS = 6;
  localparam int MF_SUM_BITS = 16;
  localparam int MF_OUT_BITS = 8;
  localparam int MF_SHIFT = 4;

  // Equalizer
  localparam int EQ_TAP_BITS = 14;
  localparam int EQ_FRACTION_BITS = 12;
  localparam int EQ_PRODUCT_BITS = MF_OUT_BITS + EQ_TAP_BITS;
  localparam int EQ_ROUNDED_BITS = 10;
  localparam int EQ_TERM_BITS = 11;
  localparam int EQ_OUT_BITS = EQ_TERM_BITS + $clog2(EQ_TAPS);
  localparam int ERROR_BITS = EQ_OUT_BITS + 1;
  localparam int ERROR_PORT_BITS = 8;
  localparam int STEP_BITS = 3;

  // Slicer levels at the equalizer output
  localparam int LEVEL_UNIT = 32;
  localparam int SLICE_THRESHOLD = 64;

  // Reference delay line
  localparam int REF_DELAY_ENTRIES = 32;
  localparam int REF_DELAY_BITS = 5;

  // Configuration bus
  localparam int CFG_ADDR_BITS = 8;
  localparam int CFG_DATA_BITS = 16;

  // Tile pipeline depth from S0 to the output registers, in enabled edges
  localparam int TILE_DEPTH = 9;

  // Scan
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 2;
  localparam int TOP_RING_CHAINS = 1;
  localparam int SCAN_CHAINS = LANES * TILE_CHAINS + TOP_CLK_CHAINS + TOP_RING_CHAINS;

  // Ring
  localparam int RING_BYTES = 4;
  localparam int TOP_TARGET = 12;
  localparam int BROADCAST_TARGET = 15;

endpackage
