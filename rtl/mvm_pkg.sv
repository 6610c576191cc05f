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

endpackage
