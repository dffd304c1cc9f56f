// Sizes and encodings shared by the tile and the top

package predecoder_pkg;

  // Checks per row, 96 to 128
  parameter int ROW_WIDTH = 128;

  // Band and rounds
  parameter int BANDS = 8;
  parameter int ROWS_PER_ROUND = 64;
  parameter int ROW_INDEX_WIDTH = 6;

  // Ring-buffer word, syndrome from bit 0 and unclaimed bits from bit 128
  parameter int STATE_WIDTH = 256;
  parameter int UNCLAIMED_BASE = 128;

  // Rows 58 to 63 stay in the tile's tail store and never reach the macros
  parameter int TAIL_FIRST_ROW = 58;
  parameter int TAIL_ROWS = ROWS_PER_ROUND - TAIL_FIRST_ROW;

  // Event word
  parameter int EVENT_WIDTH = 128;
  parameter int EVENT_SLOTS = 8;
  parameter int SLOT_INDEX_WIDTH = 3;
  parameter int COLUMN_WIDTH = 7;
  parameter int KIND_WIDTH = 2;
  parameter int SLOT_WIDTH = KIND_WIDTH + COLUMN_WIDTH;
  parameter int EVENT_COUNT_LSB = 72;
  parameter int EVENT_COUNT_WIDTH = 4;
  parameter int EVENT_ROW_LSB = 76;

  // Event kinds
  parameter logic [KIND_WIDTH-1:0] KIND_TIME_LIKE = 2'd0;
  parameter logic [KIND_WIDTH-1:0] KIND_ROW_PAIR = 2'd1;
  parameter logic [KIND_WIDTH-1:0] KIND_VERTICAL = 2'd2;
  parameter logic [KIND_WIDTH-1:0] KIND_FREE = 2'd3;

  // Event counting groups
  parameter int GROUP_SIZE = 16;
  parameter int GROUPS = (ROW_WIDTH + GROUP_SIZE - 1) / GROUP_SIZE;

  // Tile registers, word offsets within a band's block of 16
  parameter int CONFIG_DATA_WIDTH = 32;
  parameter int CONFIG_ADDRESS_WIDTH = 4;
  parameter int COLUMN_MASK_WIDTH = 128;
  parameter logic [CONFIG_ADDRESS_WIDTH-1:0] CONFIG_COL_EDGE = 4'd0;
  parameter logic [CONFIG_ADDRESS_WIDTH-1:0] CONFIG_ROW_EDGE = 4'd4;
  parameter logic [CONFIG_ADDRESS_WIDTH-1:0] CONFIG_COMMIT = 4'd6;
  parameter logic [CONFIG_ADDRESS_WIDTH-1:0] CONFIG_COL_ACTIVE = 4'd8;
  parameter logic [CONFIG_ADDRESS_WIDTH-1:0] CONFIG_ROW_ACTIVE = 4'd12;

  // Scan chains of a tile
  parameter int TILE_SCAN_CHAINS = 8;

endpackage
