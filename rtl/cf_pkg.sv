// Alaotra-CF package

package cf_pkg;

  // Keys, hashes and buckets
  localparam int KEY_W = 64;
  localparam int FP_W = 16;
  localparam int IDX_W = 13;
  localparam int ROW_W = 8;
  localparam int LBANK_W = 4;
  localparam int WORD_W = 64;
  localparam int SLOTS = 4;
  localparam int KEY_ROWS = 29;
  localparam int ALT_ROWS = 12;

  // Banks and arms
  localparam int ARMS = 2;
  localparam int BANKS = 32;
  localparam int ARM_BANKS = BANKS / ARMS;
  localparam int CHANNEL_BANKS = 4;
  localparam int ROWS = 256;

  // Insert engine and reorder buffer
  localparam int STASH_ENTRIES = 8;
  localparam int SEQ_W = 7;
  localparam int ROB_ENTRIES = 128;
  localparam int KICK_W = 8;
  localparam int MAX_KICKS = 128;

  // Streams
  localparam int TAG_W = 8;
  localparam int PROBE_KEYS = 4;
  localparam int BUILD_W = 128;
  localparam int BUILD_KEYS = 2;
  localparam int BUILD_PAIRS = 4;
  localparam int PAIR_W = 32;
  localparam int COUNT_W = 7;

  // Build beat kinds
  localparam logic [1:0] KIND_KEYS = 2'd0;
  localparam logic [1:0] KIND_PAIRS = 2'd1;
  localparam logic [1:0] KIND_COMMAND = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // Command opcodes
  localparam logic [7:0] OP_WRITE_KEY_ROW = 8'h01;
  localparam logic [7:0] OP_WRITE_ALT_ROW = 8'h02;
  localparam logic [7:0] OP_COMMIT = 8'h03;
  localparam logic [7:0] OP_CLEAR = 8'h04;
  localparam logic [7:0] OP_KICK_LIMIT = 8'h05;
  localparam logic [7:0] OP_MODE = 8'h06;
  localparam logic [7:0] OP_SYNC = 8'h07;

  // Configuration bus
  localparam int CFG_ADDR_W = 6;
  localparam logic [CFG_ADDR_W-1:0] CFG_ALT_BASE = 6'd32;

  // Counters
  localparam int ERROR_COUNT_W = 16;
  localparam int ITEM_COUNT_W = 24;

endpackage
