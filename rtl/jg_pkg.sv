// Shared sizes of the Jacamar-GEMM engine.
package jg_pkg;

  // SIZING
  parameter int CHANNELS_PER_TILE = 4;
  parameter int TILES = 8;
  parameter int SLOTS = 4;
  parameter int TOKENS = 2;
  parameter int BANKS = 4;
  parameter int GROUP_POSITIONS = 16;
  parameter int MAX_K = 1024;

  // DERIVED WIDTHS
  parameter int LANES = TOKENS * CHANNELS_PER_TILE;
  parameter int CHANNELS = TILES * CHANNELS_PER_TILE;
  parameter int SLOT_WEIGHT_BITS = 8 * CHANNELS_PER_TILE;
  parameter int TILE_WEIGHT_BITS = SLOTS * SLOT_WEIGHT_BITS;
  parameter int ACT_BITS = SLOTS * TOKENS * 8;
  parameter int ROW_BITS = 256;
  parameter int WORD_BITS = 256;
  parameter int MAX_GROUPS = MAX_K / GROUP_POSITIONS;
  parameter int GROUP_BITS = $clog2(MAX_GROUPS);
  parameter int BANK_ADDR_BITS = 8;
  parameter int ACC_BITS = 32;
  parameter int DOT_BITS = 18;
  parameter int RESULT_BITS = TOKENS * ACC_BITS;

endpackage
