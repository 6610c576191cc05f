// ============================================================================
// mvm_insert_apply.sv  Insert queue, head clear, writes and fences
// ============================================================================

module mvm_insert_apply
  import mvm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     insert_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PART_INS_BITS-1:0] insert_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     insert_applied,

  output logic                     head_write,
  output logic [INDEX_BITS-1:0]    head_write_index,
  output head_entry_t              head_write_entry,
  input  logic                     head_read_owed,

  output logic                     version_valid,
  output logic [SLOT_BITS-1:0]     version_slot,
  output version_word_t            version_word,
  input  logic                     version_accept,
  input  logic                     version_lost,
  output logic                     walk_stall,

  output logic                     epoch,
  input  logic                     walk_opened,
  input  logic                     walk_closed,
  input  logic                     walk_closed_epoch,

  output logic                     clear_done
);

  localparam int QUEUE_PTR_BITS = 3;
  localparam int ENTRY_BITS     = INS_USED_BITS - 3;
  localparam int LIVE_BITS      = 7;

  // ---------------------------------------------------------------- insert queue
  // Bits [25:23] of the partition beat are reserved in every kind and are
  // not stored.
  logic [ENTRY_BITS-1:0]     queue_entry [INS_QUEUE_DEPTH];
  logic [QUEUE_PTR_BITS-1:0] queue_write_ptr;
  logic [QUEUE_PTR_BITS-1:0] queue_read_ptr;
  logic [QUEUE_PTR_BITS:0]   queue_count;

  for (genvar k = 0; k < INS_QUEUE_DEPTH; k++) begin : g_entry
    logic entry_clk;

    mvm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (insert_valid && queue_write_ptr == QUEUE_PTR_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_BITS-1:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= {insert_data[INS_USED_BITS-1:26], insert_data[22:0]};
    end

    assign queue_entry[k] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
    end else begin
      if (insert_valid) begin
        queue_write_ptr <= queue_write_ptr + 1'b1;
      end
      if (insert_applied) begin
        queue_read_ptr <= queue_read_ptr + 1'b1;
      end
      queue_count <= queue_count + insert_valid - insert_applied;
    end
  end

  // ---------------------------------------------------------------- queue front
  logic [INS_USED_BITS-1:0] front;
  logic                     front_valid;
  logic [1:0]               front_kind;
  logic                     front_version;
  logic                     front_head;
  logic                     front_fence;
  logic                     front_barrier;

  assign front         = {queue_entry[queue_read_ptr][ENTRY_BITS-1:23], 3'b000, queue_entry[queue_read_ptr][22:0]};
  assign front_valid   = queue_count != '0;
  assign front_kind    = front[1:0];
  assign front_version = front_valid && front_kind == KIND_VERSION;
  assign front_head    = front_valid && front_kind == KIND_HEAD;
  assign front_fence   = front_valid && front_kind == KIND_FENCE;
  assign front_barrier = front_valid && front_kind == KIND_BARRIER;

  // ---------------------------------------------------------------- head-table clear after reset
  logic                  clearing;
  logic [INDEX_BITS-1:0] clear_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == INDEX_BITS'(HEAD_ENTRIES - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_done = !clearing;

  // ---------------------------------------------------------------- head writes
  // A head write at the front waits one cycle when the intake's read is owed
  // the port. The clear after reset never waits.
  logic head_write_held;

  assign head_write_held         = front_head && head_read_owed;
  assign head_write              = clearing || (front_head && !head_read_owed);
  assign head_write_index        = clearing ? clear_index : front[INS_INDEX_LSB +: INDEX_BITS];
  assign head_write_entry.valid  = !clearing && front[INS_HEAD_VALID];
  assign head_write_entry.head   = clearing ? '0 : front[INS_HEAD_LSB +: SLOT_BITS];
  assign head_write_entry.row_id = clearing ? '0 : front[INS_ROW_ID_LSB +: ROW_ID_BITS];

  // ---------------------------------------------------------------- version writes
  assign version_valid           = front_version && !clearing;
  assign version_slot            = front[INS_SLOT_LSB +: SLOT_BITS];
  assign version_word.next_valid = front[INS_NEXT_VALID];
  assign version_word.next       = front[INS_NEXT_LSB +: SLOT_BITS];
  assign version_word.commit_ts  = front[INS_TS_LSB +: TS_BITS];
  assign version_word.mask       = front[INS_MASK_LSB +: MASK_BITS];
  assign version_word.value      = front[INS_VALUE_LSB +: VALUE_BITS];

  // A version write at the front counts the cycles in which a hop takes its
  // bank. At the limit no new walk starts, so the bank falls idle in bounded
  // time. Nothing ahead of the front can hold it, so a fence never waits on
  // this rule.
  logic [4:0] lost_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_count <= '0;
    end else if (version_accept) begin
      lost_count <= '0;
    end else if (version_lost && !walk_stall) begin
      lost_count <= lost_count + 1'b1;
    end
  end

  assign walk_stall = lost_count == 5'(VERSION_WAIT_LIMIT);

  // ---------------------------------------------------------------- fences
  // Walks are counted by epoch from the head read to their completion. A
  // fence at the front flips the epoch and is applied once no walk of the
  // previous epoch is left.
  logic [LIVE_BITS-1:0] live [2];
  logic                 fence_recorded;
  logic                 fence_ready;

  assign fence_ready = fence_recorded && live[!epoch] == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch          <= 1'b0;
      fence_recorded <= 1'b0;
    end else if (front_fence && !clearing) begin
      if (!fence_recorded) begin
        epoch          <= !epoch;
        fence_recorded <= 1'b1;
      end else if (fence_ready) begin
        fence_recorded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (!rst_n) begin
        live[e] <= '0;
      end else begin
        live[e] <= live[e] + (walk_opened && epoch == 1'(e)) - (walk_closed && walk_closed_epoch == 1'(e));
      end
    end
  end

  // ---------------------------------------------------------------- applied inserts
  // A barrier is never addressed to a partition, and one that arrives is
  // applied at once so that its credit returns.
  assign insert_applied = !clearing
                       && ((front_head && !head_write_held)
                        || (front_version && version_accept)
                        || (front_fence && fence_ready)
                        || front_barrier);

  // ---------------------------------------------------------------- checks
  // The checks are off from power-up, and from scan shift, until the next
  // reset, since the state in between is arbitrary. They stay out of
  // synthesis: the flag, though it has no load, changed the mapping of
  // the signed-off netlist.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en)
      checks_armed <= 1'b0;
    else if (!rst_n)
      checks_armed <= 1'b1;
  end

  queue_no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) !insert_valid || insert_applied || queue_count != 4'(INS_QUEUE_DEPTH));
  live_no_underflow : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) !walk_closed || live[walk_closed_epoch] != '0);
  no_insert_in_clear : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) !clearing || !insert_valid);
`endif

endmodule
