// Widths, codes and hash constants shared by the lookup block.
package ttd_pkg;

  // KEY FIELDS
  localparam int DST_WIDTH = 32;
  localparam int SRC_WIDTH = 32;
  localparam int TYPE_WIDTH = 2;
  localparam int NUM_TYPES = 1 << TYPE_WIDTH;
  localparam int VNI_WIDTH = 32;
  localparam int TAG_WIDTH = 16;
  localparam int VRF_WIDTH = 12;
  localparam int ACTION_WIDTH = 2;
  localparam int ID_WIDTH = 8;

  // TIER SIZES
  localparam int TIER1_KEY_WIDTH = 98;
  localparam int TIER2_KEY_WIDTH = 66;
  localparam int TIER3_KEY_WIDTH = 34;
  localparam int TIER1_WORD_WIDTH = 113;
  localparam int TIER2_WORD_WIDTH = 81;
  localparam int TIER3_WORD_WIDTH = 49;
  localparam int TIER2_SLOTS = 2;
  localparam int TIER3_SLOTS = 2;
  localparam int MAX_SLOTS = 5;
  localparam int KEY_WIDTH = TIER1_KEY_WIDTH;
  localparam int WORD_WIDTH = TIER1_WORD_WIDTH;
  localparam int SLOT_WIDTH = 3;
  localparam int RESULT_SLOTS = 2 * MAX_SLOTS;

  // TABLE GEOMETRY
  localparam int BUCKET_WIDTH = 8;
  localparam int WIDE_MACRO_BITS = 128;
  localparam int NARROW_MACRO_BITS = 64;

  // SLOT WORD FIELDS ABOVE THE KEY
  localparam int VRF_OFFSET = 0;
  localparam int ACTION_OFFSET = VRF_WIDTH;
  localparam int VALID_OFFSET = VRF_WIDTH + ACTION_WIDTH;
  localparam int DATA_WIDTH = VRF_WIDTH + ACTION_WIDTH + 1;
  localparam int DECISION_WIDTH = ACTION_WIDTH + VRF_WIDTH;

  // HASH CONSTANTS
  localparam logic [7:0] TIER1_POLY0 = 8'h07;
  localparam logic [7:0] TIER1_INIT0 = 8'h00;
  localparam logic [7:0] TIER1_POLY1 = 8'h31;
  localparam logic [7:0] TIER1_INIT1 = 8'hFF;
  localparam logic [7:0] TIER2_POLY0 = 8'h1D;
  localparam logic [7:0] TIER2_INIT0 = 8'h5A;
  localparam logic [7:0] TIER2_POLY1 = 8'h9B;
  localparam logic [7:0] TIER2_INIT1 = 8'hA5;
  localparam logic [7:0] TIER3_POLY0 = 8'h2F;
  localparam logic [7:0] TIER3_INIT0 = 8'h3C;
  localparam logic [7:0] TIER3_POLY1 = 8'hD5;
  localparam logic [7:0] TIER3_INIT1 = 8'hC3;

  // RESERVED ACTION
  localparam logic [1:0] ACTION_RESERVED = 2'd3;

  // OUTCOMES
  localparam logic [2:0] OUTCOME_INSERTED = 3'd0;
  localparam logic [2:0] OUTCOME_UPDATED = 3'd1;
  localparam logic [2:0] OUTCOME_DELETED = 3'd2;
  localparam logic [2:0] OUTCOME_NOT_FOUND = 3'd3;
  localparam logic [2:0] OUTCOME_FULL = 3'd4;
  localparam logic [2:0] OUTCOME_BAD_COMMAND = 3'd5;

  // COMMANDS
  localparam logic COMMAND_INSERT = 1'b0;
  localparam logic COMMAND_DELETE = 1'b1;

  // ENGINE OPERATIONS
  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // SEARCH LIMITS
  localparam int MAX_MOVES = 8;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;
  localparam int QUEUE_DEPTH = 8;

endpackage
