// ============================================================================
// mvm_request_intake.sv  Request queue, sequence numbers and head read
// ============================================================================

module mvm_request_intake
  import mvm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     request_valid,
  input  logic [PART_REQ_BITS-1:0] request_data,
  output logic                     request_pop,

  output logic                     stash_write,
  output logic [SEQ_BITS-1:0]      stash_write_seq,
  output logic [VALUE_BITS-1:0]    stash_write_base,
  output logic [TAG_BITS-1:0]      stash_write_tag,

  input  logic                     seq_release,

  input  logic                     head_write,
  input  logic [INDEX_BITS-1:0]    head_write_index,
  input  head_entry_t              head_write_entry,
  output logic                     head_read_owed,

  input  logic                     walk_stall,
  input  logic                     epoch,

  output logic                     start_valid,
  output walk_start_t              start_entry,
  input  logic                     start_take
);

  localparam int QUEUE_BITS     = 3;
  localparam int POP_LIMIT      = SEQ_SLOTS - REQ_QUEUE_DEPTH;
  localparam int START_PTR_BITS = 3;

  // ---------------------------------------------------------------- request fields
  logic [ROW_ID_BITS-1:0] arriving_row_id;
  logic [VALUE_BITS-1:0]  arriving_base;
  logic [TAG_BITS-1:0]    arriving_tag;
  logic [TS_BITS-1:0]     arriving_snapshot;
  logic [STATUS_BITS-1:0] arriving_status;
  logic                   arriving_newest;
  logic                   arriving_walk;

  assign arriving_row_id   = request_data[31:0];
  assign arriving_base     = request_data[95:32];
  assign arriving_tag      = request_data[103:96];
  assign arriving_snapshot = request_data[143:104];
  assign arriving_status   = request_data[145:144];
  assign arriving_newest   = arriving_status == STATUS_NEWEST;
  assign arriving_walk     = arriving_newest || arriving_status == STATUS_SNAPSHOT;

  // ---------------------------------------------------------------- sequence number at arrival
  // The base value and tag go to their stashes as the request arrives, so the
  // queue holds only what the head read and the walk need.
  logic [SEQ_BITS-1:0] arrival_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_seq <= '0;
    end else if (request_valid) begin
      arrival_seq <= arrival_seq + 1'b1;
    end
  end

  assign stash_write      = request_valid;
  assign stash_write_seq  = arrival_seq;
  assign stash_write_base = arriving_base;
  assign stash_write_tag  = arriving_tag;

  // ---------------------------------------------------------------- request queue
  // A request that finds the queue empty can leave straight from the input
  // register, which shortens the credit loop through the top by one cycle.
  logic                   queue_walk     [REQ_QUEUE_DEPTH];
  logic [TS_BITS-1:0]     queue_snapshot [REQ_QUEUE_DEPTH];
  logic [ROW_ID_BITS-1:0] queue_row_id   [REQ_QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0]  queue_write_ptr;
  logic [QUEUE_BITS-1:0]  queue_read_ptr;
  logic [QUEUE_BITS:0]    queue_count;
  logic                   queue_empty;
  logic                   queue_push;
  logic [TS_BITS-1:0]     arriving_effective;

  assign queue_empty        = queue_count == '0;
  assign queue_push         = request_valid && !(queue_empty && request_pop);
  assign arriving_effective = arriving_newest ? {TS_BITS{1'b1}} : arriving_snapshot;

  for (genvar k = 0; k < REQ_QUEUE_DEPTH; k++) begin : g_queue
    logic                   entry_clk;
    logic                   walk_q;
    logic [TS_BITS-1:0]     snapshot_q;
    logic [ROW_ID_BITS-1:0] row_id_q;

    mvm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push && queue_write_ptr == QUEUE_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      walk_q     <= arriving_walk;
      snapshot_q <= arriving_effective;
      row_id_q   <= arriving_row_id;
    end

    assign queue_walk[k]     = walk_q;
    assign queue_snapshot[k] = snapshot_q;
    assign queue_row_id[k]   = row_id_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
    end else begin
      if (queue_push) begin
        queue_write_ptr <= queue_write_ptr + 1'b1;
      end
      if (request_pop && !queue_empty) begin
        queue_read_ptr <= queue_read_ptr + 1'b1;
      end
      queue_count <= queue_count + queue_push - (request_pop && !queue_empty);
    end
  end

  logic                   front_valid;
  logic                   front_walk;
  logic [TS_BITS-1:0]     front_snapshot;
  logic [ROW_ID_BITS-1:0] front_row_id;
  logic [INDEX_BITS-1:0]  front_index;

  assign front_valid    = !queue_empty || request_valid;
  assign front_walk     = queue_empty ? arriving_walk : queue_walk[queue_read_ptr];
  assign front_snapshot = queue_empty ? arriving_effective : queue_snapshot[queue_read_ptr];
  assign front_row_id   = queue_empty ? arriving_row_id : queue_row_id[queue_read_ptr];
  assign front_index    = front_row_id[31:24] ^ front_row_id[23:16] ^ front_row_id[15:8] ^ front_row_id[7:0];

  // ---------------------------------------------------------------- pop decision
  // A popped request holds a start-queue slot until the walk engine takes it,
  // and a sequence slot until its result leaves. Popping stops 8 short of 64
  // sequence slots so that requests still queued or under way from the top
  // always find a free number on arrival.
  logic [5:0]  popped_live;
  logic [2:0]  start_reserved;
  logic        pop_allowed;
  logic        head_port_free;

  assign pop_allowed    = front_valid
                       && popped_live != 6'(POP_LIMIT)
                       && start_reserved != 3'(START_QUEUE_DEPTH)
                       && !walk_stall;
  assign head_port_free = !head_write || !front_walk;
  assign request_pop    = pop_allowed && head_port_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped_live <= '0;
    end else begin
      popped_live <= popped_live + request_pop - seq_release;
    end
  end

  // ---------------------------------------------------------------- head-table port
  // A head write takes the port ahead of the intake's read, and a read that
  // lost the port is owed the next cycle, in which the insert queue holds
  // its head write back. Back-to-back head writes would starve the walks
  // otherwise.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_read_owed <= 1'b0;
    end else begin
      head_read_owed <= pop_allowed && front_walk && head_write;
    end
  end

  logic                  head_enable_q;
  logic                  head_write_q;
  logic [INDEX_BITS-1:0] head_address_q;
  head_entry_t           head_data_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           head_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_enable_q <= 1'b0;
      head_write_q  <= 1'b0;
    end else begin
      head_enable_q <= head_write || (request_pop && front_walk);
      head_write_q  <= head_write;
    end
  end

  always_ff @(posedge clk) begin
    head_address_q <= head_write ? head_write_index : front_index;
    head_data_q    <= head_write_entry;
  end

  mvm_sram_256x64 u_head_table (
    .clk        (clk),
    .enable     (head_enable_q),
    .write      (head_write_q),
    .address    (head_address_q),
    .write_data ({21'b0, head_data_q}),
    .read_data  (head_read_data)
  );

  // ---------------------------------------------------------------- head read pipeline
  logic                   lookup_valid  [1:3];
  logic                   lookup_walk   [1:3];
  logic [ROW_ID_BITS-1:0] lookup_row_id [1:3];
  head_entry_t            head_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid[1] <= 1'b0;
      lookup_valid[2] <= 1'b0;
      lookup_valid[3] <= 1'b0;
    end else begin
      lookup_valid[1] <= request_pop;
      lookup_valid[2] <= lookup_valid[1];
      lookup_valid[3] <= lookup_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    lookup_walk[1]   <= front_walk;
    lookup_walk[2]   <= lookup_walk[1];
    lookup_walk[3]   <= lookup_walk[2];
    lookup_row_id[1] <= front_row_id;
    lookup_row_id[2] <= lookup_row_id[1];
    lookup_row_id[3] <= lookup_row_id[2];
    head_read_q      <= head_read_data[42:0];
  end

  logic lookup_hit;

  assign lookup_hit = lookup_walk[3] && head_read_q.valid && head_read_q.row_id == lookup_row_id[3];

  // ---------------------------------------------------------------- start queue
  // A slot is taken at the pop, with the snapshot and sequence number, and is
  // completed with the head pointer when the head read returns.
  logic [SEQ_BITS-1:0]       pop_seq;
  logic [START_PTR_BITS-1:0] start_open_ptr;
  logic [START_PTR_BITS-1:0] start_fill_ptr;
  logic [START_PTR_BITS-1:0] start_take_ptr;
  logic [2:0]                start_filled;
  logic                      slot_epoch    [START_QUEUE_DEPTH];
  logic [SEQ_BITS-1:0]       slot_seq      [START_QUEUE_DEPTH];
  logic [TS_BITS-1:0]        slot_snapshot [START_QUEUE_DEPTH];
  logic                      slot_walk     [START_QUEUE_DEPTH];
  logic [SLOT_BITS-1:0]      slot_head     [START_QUEUE_DEPTH];

  function automatic logic [START_PTR_BITS-1:0] start_next(input logic [START_PTR_BITS-1:0] pointer);
    return pointer == START_PTR_BITS'(START_QUEUE_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_seq        <= '0;
      start_open_ptr <= '0;
      start_fill_ptr <= '0;
      start_take_ptr <= '0;
      start_reserved <= '0;
      start_filled   <= '0;
    end else begin
      if (request_pop) begin
        pop_seq        <= pop_seq + 1'b1;
        start_open_ptr <= start_next(start_open_ptr);
      end
      if (lookup_valid[3]) begin
        start_fill_ptr <= start_next(start_fill_ptr);
      end
      if (start_take) begin
        start_take_ptr <= start_next(start_take_ptr);
      end
      start_reserved <= start_reserved + request_pop - start_take;
      start_filled   <= start_filled + lookup_valid[3] - start_take;
    end
  end

  for (genvar k = 0; k < START_QUEUE_DEPTH; k++) begin : g_slot
    logic                 open_clk;
    logic                 fill_clk;
    logic                 epoch_q;
    logic [SEQ_BITS-1:0]  seq_q;
    logic [TS_BITS-1:0]   snapshot_q;
    logic                 walk_q;
    logic [SLOT_BITS-1:0] head_q;

    mvm_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (request_pop && start_open_ptr == START_PTR_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (open_clk)
    );

    mvm_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (lookup_valid[3] && start_fill_ptr == START_PTR_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge open_clk) begin
      epoch_q    <= epoch;
      seq_q      <= pop_seq;
      snapshot_q <= front_snapshot;
    end

    always_ff @(posedge fill_clk) begin
      walk_q <= lookup_hit;
      head_q <= head_read_q.head;
    end

    assign slot_epoch[k]    = epoch_q;
    assign slot_seq[k]      = seq_q;
    assign slot_snapshot[k] = snapshot_q;
    assign slot_walk[k]     = walk_q;
    assign slot_head[k]     = head_q;
  end

  assign start_valid          = start_filled != '0;
  assign start_entry.walk     = slot_walk[start_take_ptr];
  assign start_entry.epoch    = slot_epoch[start_take_ptr];
  assign start_entry.seq      = slot_seq[start_take_ptr];
  assign start_entry.head     = slot_head[start_take_ptr];
  assign start_entry.snapshot = slot_snapshot[start_take_ptr];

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

  queue_no_overflow  : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) !queue_push || request_pop || queue_count != 4'(REQ_QUEUE_DEPTH));
  sequence_window    : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) 7'(popped_live) + 7'(queue_count) <= 7'(SEQ_SLOTS));
  start_no_underflow : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) !start_take || start_valid);
`endif

endmodule
