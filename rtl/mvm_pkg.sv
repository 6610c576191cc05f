// ============================================================================
// mvm_pkg.sv  Shared sizes and field positions
// ============================================================================

package mvm_pkg;

  // ---------------------------------------------------------------- lanes
  localparam int LANES            = 8;
  localparam int REQ_BEAT_BITS    = 104;
  localparam int RES_BEAT_BITS    = 72;
  localparam int INS_BEAT_BITS    = 160;
  localparam int FAB_BITS         = 544;

  // ---------------------------------------------------------------- fields
  localparam int ROW_ID_BITS      = 32;
  localparam int VALUE_BITS       = 64;
  localparam int TAG_BITS         = 8;
  localparam int TS_BITS          = 40;
  localparam int STATUS_BITS      = 2;
  localparam int SLOT_BITS        = 10;
  localparam int INDEX_BITS       = 8;
  localparam int MASK_BITS        = 8;

  // ---------------------------------------------------------------- partition interface
  localparam int PART_REQ_BITS    = 146;
  localparam int PART_INS_BITS    = 154;

  // ---------------------------------------------------------------- credit depths
  localparam int REQ_QUEUE_DEPTH  = 8;
  localparam int INS_QUEUE_DEPTH  = 8;
  localparam int RES_FIFO_DEPTH   = 8;

  // ---------------------------------------------------------------- sequence slots
  localparam int SEQ_SLOTS        = 64;
  localparam int MAX_HOPS         = 1024;

  // ---------------------------------------------------------------- read status codes
  localparam logic [1:0] STATUS_SNAPSHOT  = 2'd0;
  localparam logic [1:0] STATUS_BASE_ONLY = 2'd1;
  localparam logic [1:0] STATUS_NEWEST    = 2'd2;

  // ---------------------------------------------------------------- insert kinds
  localparam logic [1:0] KIND_VERSION     = 2'd0;
  localparam logic [1:0] KIND_HEAD        = 2'd1;
  localparam logic [1:0] KIND_FENCE       = 2'd2;
  localparam logic [1:0] KIND_BARRIER     = 2'd3;

  // ---------------------------------------------------------------- partition internals
  localparam int SEQ_BITS           = 6;
  localparam int CONTEXT_ID_BITS    = 5;
  localparam int HOP_COUNT_BITS     = 10;
  localparam int BANKS              = 4;
  localparam int HEAD_ENTRIES       = 256;
  localparam int START_QUEUE_DEPTH  = 6;
  localparam int RESULT_QUEUE_DEPTH = 6;
  localparam int VERSION_WAIT_LIMIT = 16;

  // ---------------------------------------------------------------- insert beat positions in ins_data
  localparam int INS_SLOT_LSB       = 2;
  localparam int INS_NEXT_LSB       = 12;
  localparam int INS_NEXT_VALID     = 22;
  localparam int INS_TS_LSB         = 26;
  localparam int INS_MASK_LSB       = 66;
  localparam int INS_VALUE_LSB      = 74;
  localparam int INS_INDEX_LSB      = 2;
  localparam int INS_HEAD_LSB       = 10;
  localparam int INS_HEAD_VALID     = 20;
  localparam int INS_ROW_ID_LSB     = 26;
  localparam int INS_USED_BITS      = 138;

  // ---------------------------------------------------------------- delta bank word, bits [122:0] of 128
  typedef struct packed {
    logic                  next_valid;
    logic [SLOT_BITS-1:0]  next;
    logic [TS_BITS-1:0]    commit_ts;
    logic [MASK_BITS-1:0]  mask;
    logic [VALUE_BITS-1:0] value;
  } version_word_t;

  // ---------------------------------------------------------------- head-table entry, bits [42:0] of 64
  typedef struct packed {
    logic                   valid;
    logic [SLOT_BITS-1:0]   head;
    logic [ROW_ID_BITS-1:0] row_id;
  } head_entry_t;

  // ---------------------------------------------------------------- request handed to the walk engine
  typedef struct packed {
    logic                  walk;
    logic                  epoch;
    logic [SEQ_BITS-1:0]   seq;
    logic [SLOT_BITS-1:0]  head;
    logic [TS_BITS-1:0]    snapshot;
  } walk_start_t;

endpackage
