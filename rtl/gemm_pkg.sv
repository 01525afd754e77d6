package gemm_pkg;

  // some constants serve only the top, so a lint of the tile alone
  // would report them
  // verilator lint_off UNUSEDPARAM
  localparam int LANES = 3;
  localparam int TILES = 8;
  localparam int ROWS = TILES * LANES;

  // tile cycle contract
  localparam int TILE_AW_LATENCY = 3;
  localparam int TILE_DRAIN_LATENCY = 4;
  localparam int TILE_PREFETCH_LEAD = LANES + 3;
  localparam int TILE_BANK_READY_LATENCY = 14;

  localparam int BANKS = (LANES + 1) / 2;
  // verilator lint_on UNUSEDPARAM

endpackage
