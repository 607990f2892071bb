// ============================================================================
// dfe_pkg.sv
// Oderzo-DFE sizes and shared constants
// ============================================================================

package dfe_pkg;

  // Size parameter
  localparam int FFE_TAPS = 8;

  // Array shape
  localparam int LANES          = 64;
  localparam int TILES          = 16;
  localparam int TILE_LANES     = 4;
  localparam int FLOAT_TAPS     = 4;
  localparam int HISTORY        = 5;

  // Word widths
  localparam int SAMPLE_BITS    = 7;
  localparam int COEF_BITS      = 8;
  localparam int WEIGHT_BITS    = 16;
  localparam int FFE_OUT_BITS   = 9;
  localparam int LEVEL_BITS     = 10;
  localparam int SLICE_BITS     = 13;
  localparam int PARTIAL_BITS   = 4;
  localparam int ACCUM_BITS     = 12;
  localparam int OFFSET_BITS    = 8;
  localparam int DELAY_BITS     = 9;

  // Tile port widths
  localparam int TILE_SAMPLES   = TILE_LANES + FFE_TAPS - 1;
  localparam int LMS_WEIGHTS    = FFE_TAPS + 1 + FLOAT_TAPS;
  localparam int TILE_CHAINS    = 4;

  // Top scan chains: four a tile, then the top's core chains, then the axi chain
  localparam int CORE_CHAINS    = 7;
  localparam int SCAN_CHAINS    = TILES * TILE_CHAINS + CORE_CHAINS + 1;

  // Rotator select copies. Each shift level of a rotator takes its select
  // bit from one register copy per SELECT_SLICE symbols of the level's
  // window, so that no select register drives the whole level; level L
  // spans LANES + 2^L - 1 symbols.
  localparam int SELECT_SLICE   = 16;

  function automatic int select_count(input int level);
    return (LANES + (1 << level) - 1 + SELECT_SLICE - 1) / SELECT_SLICE;
  endfunction

  function automatic int select_base(input int level);
    int base;
    base = 0;
    for (int l = 0; l < level; l++) base += select_count(l);
    return base;
  endfunction

  localparam int SELECT_COPIES  = select_base(OFFSET_BITS);

  // Coefficient broadcast copies, one for each tile column of four tiles
  localparam int COEF_COPIES    = 4;

  // Floating-tap delay range in UI
  localparam int DELAY_MIN      = 192;
  localparam int DELAY_MAX      = 447;

  // LMS block and search schedule in core cycles
  localparam int BLOCK_CYCLES   = 16;
  localparam int CAPTURE_WORDS  = 256;
  localparam int SEARCH_CYCLES  = 4624;

  // AXI4-Lite
  localparam int AXI_ADDR_BITS  = 12;
  localparam int AXI_DATA_BITS  = 32;

endpackage
