// Types and sizes shared by the units of the bank partition.
package cmt_bank_pkg;

  import cmt_pkg::*;

  // SIZES
  localparam int WAYS = 4;
  localparam int TABLE_WAYS = 2;
  localparam int SETS = 64;
  localparam int TABLE_SETS = 128;
  localparam int REPLAY_ENTRIES = 8;
  localparam int REPLAY_WRITES = 4;  // write data slots of the replay queue
  localparam int TAG_CHECK_W = TAG_CODE_W - TAG_DATA_W;
  localparam int TABLE_CHECK_W = TABLE_CODE_W - TABLE_DATA_W;
  localparam int ROW_DATA_W = 512;
  localparam int WORDS = 8;

  // TAG WORD FIELDS
  localparam int TAG_VALID = 21;
  localparam int TAG_DIRTY = 20;

  // TABLE WORD FIELDS
  localparam int TABLE_VALID = 53;
  localparam int TABLE_KEY_LSB = 40;

  // REQUEST AS IT MOVES THROUGH THE BANK
  typedef struct packed {
    logic [1:0]  port;
    logic [5:0]  id;
    logic [19:0] key;
    logic [5:0]  set;
    logic        write;
    logic [1:0]  word;
  } request_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  enable;
  } write_data_t;

  // PIPELINE OPS
  typedef enum logic [2:0] {
    OP_REQUEST = 3'd0,  // lookup of a request
    OP_FILL    = 3'd1,  // line fill: tag in cycle 4, row in cycle 6
    OP_INSTALL = 3'd2,  // table install, or tag invalidate of a failed miss
    OP_RMW     = 3'd3,  // second slot of a read-modify-write
    OP_TAG     = 3'd4,  // tag rewrite: correction or flush invalidate
    OP_VICTIM  = 3'd5,  // victim translation lookup for a write-back buffer
    OP_FLUSH   = 3'd6,  // flush step on one set and way
    OP_CLEAR   = 3'd7   // sweep step: tag and or table set written invalid
  } op_t;

  // REPLAY WAIT KINDS
  typedef enum logic [1:0] {
    WAIT_NONE     = 2'd0,  // only behind older entries
    WAIT_MISS     = 2'd1,  // for one miss entry
    WAIT_RESOURCE = 2'd2   // for a miss entry, a way or a write-back buffer to free
  } wait_t;

endpackage
