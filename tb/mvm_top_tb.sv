// ============================================================================
// mvm_top_tb.sv  Self-checking top-level testbench of mvm_top
// ============================================================================

`timescale 1ns/1ps

module mvm_top_tb;

  import mvm_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int SLOTS         = 1024;
  localparam int HEAD_ENTRIES  = 256;
  localparam int ALLOWED_MAX   = 16;
  localparam int STACK_MAX     = 256;
  localparam int SCRIPT_WORDS  = 8192;
  localparam int ERROR_LIMIT   = 40;
  localparam int WALK_CONTEXTS = 16;

  localparam logic [39:0] TS_ONES = '1;

  // script operations of the generated case files
  localparam logic [7:0] OP_END     = 8'd0;
  localparam logic [7:0] OP_INSERT  = 8'd1;
  localparam logic [7:0] OP_LANE    = 8'd2;
  localparam logic [7:0] OP_BARRIER = 8'd3;
  localparam logic [7:0] OP_WAIT    = 8'd4;
  localparam logic [7:0] OP_IDLE    = 8'd5;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                              clk_core     = 1'b0;
  logic                              rst_core_n   = 1'b1;
  logic                              clk_fab      = 1'b0;
  logic                              rst_fab_n    = 1'b1;
  logic [LANES-1:0]                  req_tvalid   = '0;
  logic [LANES-1:0]                  req_tready;
  logic [LANES*REQ_BEAT_BITS-1:0]    req_tdata    = '0;
  logic [LANES-1:0]                  req_tuser    = '0;
  logic [LANES-1:0]                  res_tvalid;
  logic [LANES-1:0]                  res_tready   = '0;
  logic [LANES*RES_BEAT_BITS-1:0]    res_tdata;
  logic                              ins_valid    = 1'b0;
  logic                              ins_ready;
  logic [INS_BEAT_BITS-1:0]          ins_data     = '0;
  logic [FAB_BITS-1:0]               fab_in_data  = '0;
  logic [FAB_BITS-1:0]               fab_out_data;
  logic                              scan_en      = 1'b0;
  logic                              test_mode    = 1'b0;
  logic [69:0]                       scan_in      = '0;
  logic [69:0]                       scan_out;

  mvm_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_fab      (clk_fab),
    .rst_fab_n    (rst_fab_n),
    .req_tvalid   (req_tvalid),
    .req_tready   (req_tready),
    .req_tdata    (req_tdata),
    .req_tuser    (req_tuser),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .res_tdata    (res_tdata),
    .ins_valid    (ins_valid),
    .ins_ready    (ins_ready),
    .ins_data     (ins_data),
    .fab_in_data  (fab_in_data),
    .fab_out_data (fab_out_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name      = "workload";
  int          seed           = 1;
  real         core_period_ns = 1.111;
  real         fab_period_ns  = 1.000;
  int          error_count    = 0;
  longint      core_cycle     = 0;
  longint      fab_cycle      = 0;
  realtime     core_edge_ns   = 0.0;
  realtime     fab_edge_ns    = 0.0;
  longint      watchdog_limit = 200000;
  bit          finished       = 1'b0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR core cycle %0d: %s", core_cycle, text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_high_ns = 0.556;
  real core_low_ns  = 0.555;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    core_high_ns = $itor($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0;
    core_low_ns  = core_period_ns - core_high_ns;
  end

  always begin
    #(core_low_ns);
    clk_core = 1'b1;
    #(core_high_ns);
    clk_core = 1'b0;
  end

  // clk_fab starts at an unrelated phase
  initial begin
    #0.377;
    forever begin
      clk_fab = 1'b1;
      #(fab_period_ns / 2.0);
      clk_fab = 1'b0;
      #(fab_period_ns / 2.0);
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generators keep the stimulus independent of the simulator's seed.
  // They are class methods, because Verilator copies a module function into
  // every call site, and the generated model then grew past 100 MB of C++.
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] start);
      state = start;
    endfunction

    function void reseed(logic [63:0] change);
      state ^= change;
    endfunction

    function logic [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction
  endclass

  random_source stimulus_source = new(64'h9E37_79B9_7F4A_7C15);
  random_source fabric_source   = new(64'hD1B5_4A32_D192_ED03);
  random_source stall_source    = new(64'h8CB9_2BA7_2F3D_8DD7);

  function automatic logic [63:0] random64();
    return stimulus_source.next();
  endfunction

  function automatic logic [63:0] fabric_random64();
    return fabric_source.next();
  endfunction

  function automatic logic [63:0] stall_random64();
    return stall_source.next();
  endfunction

  function automatic int below(int limit);
    logic [63:0] value;
    value = random64();
    return int'(value[62:32] % limit);
  endfunction

  // ==========================================================================
  // Beat formats
  // ==========================================================================

  function automatic logic [7:0] head_index(logic [31:0] row_id);
    return row_id[31:24] ^ row_id[23:16] ^ row_id[15:8] ^ row_id[7:0];
  endfunction

  function automatic logic [63:0] merge(logic [63:0] base, logic [7:0] byte_mask,
                                        logic [63:0] value);
    logic [63:0] result;
    for (int b = 0; b < 8; b++)
      result[8*b +: 8] = byte_mask[b] ? value[8*b +: 8] : base[8*b +: 8];
    return result;
  endfunction

  // Reserved bits carry random values, which the block must ignore.
  function automatic logic [159:0] version_beat(int partition, int slot, logic [39:0] commit_ts,
                                                logic [7:0] byte_mask, logic [63:0] value,
                                                int next_pointer, bit next_valid);
    logic [159:0] beat;
    beat = {random64(), random64(), random64()};
    beat[1:0]     = KIND_VERSION;
    beat[4:2]     = 3'(partition);
    beat[17:8]    = 10'(slot);
    beat[27:18]   = 10'(next_pointer);
    beat[28]      = next_valid;
    beat[71:32]   = commit_ts;
    beat[79:72]   = byte_mask;
    beat[143:80]  = value;
    return beat;
  endfunction

  function automatic logic [159:0] head_beat(int partition, logic [31:0] row_id, int head_pointer,
                                             bit valid);
    logic [159:0] beat;
    beat = {random64(), random64(), random64()};
    beat[1:0]     = KIND_HEAD;
    beat[4:2]     = 3'(partition);
    beat[15:8]    = head_index(row_id);
    beat[25:16]   = 10'(head_pointer);
    beat[26]      = valid;
    beat[63:32]   = row_id;
    return beat;
  endfunction

  function automatic logic [159:0] fence_beat(int partition);
    logic [159:0] beat;
    beat = {random64(), random64(), random64()};
    beat[1:0]     = KIND_FENCE;
    beat[4:2]     = 3'(partition);
    return beat;
  endfunction

  function automatic logic [159:0] barrier_beat();
    logic [159:0] beat;
    beat = {random64(), random64(), random64()};
    beat[1:0]     = KIND_BARRIER;
    return beat;
  endfunction

  function automatic logic [103:0] request_beat(logic [31:0] row_id, logic [63:0] base,
                                                logic [7:0] tag);
    return {tag, base, row_id};
  endfunction

  function automatic logic [103:0] config_beat(logic [39:0] snapshot, logic [1:0] status);
    logic [103:0] beat;
    beat = {40'(random64()), random64()};
    beat[39:0]  = snapshot;
    beat[41:40] = status;
    return beat;
  endfunction

  // ==========================================================================
  // Reference model: memories, insert log and lane configuration
  // ==========================================================================

  typedef struct packed {
    logic        known;
    logic [39:0] commit_ts;
    logic [7:0]  byte_mask;
    logic [63:0] value;
    logic [9:0]  next_pointer;
    logic        next_valid;
  } version_t;

  typedef struct packed {
    logic        valid;
    logic [31:0] row_id;
    logic [9:0]  head_pointer;
  } head_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [9:0]  slot;
    logic [7:0]  index;
    logic        repeated;
    version_t    version;
    head_t       head;
  } log_entry_t;

  typedef struct packed {
    logic [7:0]  tag;
    logic [31:0] row_id;
    logic [63:0] base;
    logic [39:0] snapshot;
    logic [1:0]  status;
    logic [31:0] low;
    logic [63:0] cycle;
    logic        file_check;
    logic [63:0] file_value;
  } pending_t;

  typedef struct packed {
    logic         tuser;
    logic         file_check;
    logic [63:0]  file_value;
    logic [103:0] beat;
  } lane_beat_t;

  // Slot and head contents at position log_base; later inserts stay in the
  // log until no outstanding request can still see the older contents.
  version_t    slot_state  [LANES][SLOTS];
  head_t       head_state  [LANES][HEAD_ENTRIES];
  head_t       head_latest [LANES][HEAD_ENTRIES];
  log_entry_t  insert_log  [LANES][$];
  int          log_base    [LANES];
  int          accepted    [LANES];
  int          committed   [LANES];
  int          barrier_mark[LANES];

  logic [39:0] lane_snapshot [LANES];
  logic [1:0]  lane_status   [LANES];
  pending_t    outstanding   [LANES][$];

  lane_beat_t   lane_queue   [LANES][$];
  logic [159:0] insert_queue [$];

  initial begin
    for (int p = 0; p < LANES; p++) begin
      for (int s = 0; s < SLOTS; s++)
        slot_state[p][s] = '0;
      for (int e = 0; e < HEAD_ENTRIES; e++) begin
        head_state[p][e]  = '0;
        head_latest[p][e] = '0;
      end
      log_base[p]      = 0;
      accepted[p]      = 0;
      committed[p]     = 0;
      barrier_mark[p]  = 0;
      lane_snapshot[p] = '0;
      lane_status[p]   = '0;
    end
  end

  // ---------------------------------------------------------------- contents at a prefix
  function automatic version_t slot_at(int partition, int slot, int prefix);
    version_t content;
    content = slot_state[partition][slot];
    for (int i = 0; i < insert_log[partition].size(); i++) begin
      if (log_base[partition] + i >= prefix)
        break;
      if (insert_log[partition][i].kind == KIND_VERSION && int'(insert_log[partition][i].slot) == slot)
        content = insert_log[partition][i].version;
    end
    return content;
  endfunction

  function automatic head_t head_at(int partition, int entry, int prefix);
    head_t content;
    content = head_state[partition][entry];
    for (int i = 0; i < insert_log[partition].size(); i++) begin
      if (log_base[partition] + i >= prefix)
        break;
      if (insert_log[partition][i].kind == KIND_HEAD && int'(insert_log[partition][i].index) == entry)
        content = insert_log[partition][i].head;
    end
    return content;
  endfunction

  function automatic int next_fence_after(int partition, int position, int high);
    for (int i = 0; i < insert_log[partition].size(); i++) begin
      if (log_base[partition] + i >= high)
        break;
      if (insert_log[partition][i].kind == KIND_FENCE && log_base[partition] + i > position)
        return log_base[partition] + i;
    end
    return high;
  endfunction

  // ---------------------------------------------------------------- allowed results
  logic [63:0] allowed_value [ALLOWED_MAX];
  int          allowed_count;
  bit          allowed_any;
  bit          model_overflow;

  int          stack_slot [STACK_MAX];
  int          stack_low  [STACK_MAX];
  int          stack_hops [STACK_MAX];
  int          stack_depth;

  function automatic void allow(logic [63:0] value);
    for (int i = 0; i < allowed_count; i++)
      if (allowed_value[i] === value)
        return;
    if (allowed_count == ALLOWED_MAX) begin
      model_overflow = 1'b1;
      return;
    end
    allowed_value[allowed_count] = value;
    allowed_count++;
  endfunction

  function automatic void follow(version_t content, int seen_from, int hops, logic [63:0] base,
                                 logic [39:0] snapshot);
    if (!content.known)
      allowed_any = 1'b1;
    else if (content.commit_ts <= snapshot)
      allow(merge(base, content.byte_mask, content.value));
    else if (!content.next_valid)
      allow(base);
    else if (stack_depth == STACK_MAX)
      model_overflow = 1'b1;
    else begin
      stack_slot[stack_depth] = int'(content.next_pointer);
      stack_low[stack_depth]  = seen_from;
      stack_hops[stack_depth] = hops + 1;
      stack_depth++;
    end
  endfunction

  // Every read of a walk sees a prefix of the partition's inserts no smaller
  // than the read before it, and no larger than the first fence that had not
  // reached the queue front at the walk's head-table read.
  function automatic void walk_choices(int partition, int slot, int start, int stop,
                                       logic [63:0] base, logic [39:0] snapshot);
    int current;
    int low;
    int hops;
    stack_depth   = 1;
    stack_slot[0] = slot;
    stack_low[0]  = start;
    stack_hops[0] = 0;
    while (stack_depth > 0) begin
      stack_depth--;
      current = stack_slot[stack_depth];
      low     = stack_low[stack_depth];
      hops    = stack_hops[stack_depth];
      if (hops == MAX_HOPS) begin
        allow(base);
        continue;
      end
      follow(slot_at(partition, current, low), low, hops, base, snapshot);
      for (int i = 0; i < insert_log[partition].size(); i++) begin
        if (log_base[partition] + i >= stop)
          break;
        if (log_base[partition] + i >= low && insert_log[partition][i].kind == KIND_VERSION
            && int'(insert_log[partition][i].slot) == current)
          follow(insert_log[partition][i].version, log_base[partition] + i + 1, hops, base,
                 snapshot);
      end
    end
  endfunction

  function automatic void result_set(int partition, pending_t request, int high);
    logic [39:0] snapshot;
    int          entry;
    int          starts [$];
    int          stop;
    head_t       head;
    allowed_count  = 0;
    allowed_any    = 1'b0;
    model_overflow = 1'b0;
    if (request.status == STATUS_BASE_ONLY || request.status == 2'd3) begin
      allow(request.base);
      return;
    end
    snapshot = request.status == STATUS_NEWEST ? TS_ONES : request.snapshot;
    entry    = int'(head_index(request.row_id));
    starts.push_back(int'(request.low));
    for (int i = 0; i < insert_log[partition].size(); i++) begin
      int position;
      position = log_base[partition] + i;
      if (position < int'(request.low) || position > high)
        continue;
      // A head write that repeats the entry's content starts no walk that
      // the nearest earlier start does not already allow.
      if (insert_log[partition][i].kind == KIND_HEAD && int'(insert_log[partition][i].index) == entry
          && position < high && !insert_log[partition][i].repeated)
        starts.push_back(position + 1);
      if (insert_log[partition][i].kind == KIND_FENCE)
        starts.push_back(position);
    end
    foreach (starts[n]) begin
      stop = next_fence_after(partition, starts[n], high);
      head = head_at(partition, entry, starts[n]);
      if (!head.valid || head.row_id != request.row_id)
        allow(request.base);
      else
        walk_choices(partition, int'(head.head_pointer), starts[n], stop, request.base, snapshot);
    end
  endfunction

  // ---------------------------------------------------------------- log folding
  function automatic void apply_entry(int partition, log_entry_t entry);
    case (entry.kind)
      KIND_VERSION: slot_state[partition][entry.slot] = entry.version;
      KIND_HEAD:    head_state[partition][entry.index] = entry.head;
      default: ;
    endcase
  endfunction

  function automatic void fold_logs();
    int limit;
    for (int p = 0; p < LANES; p++) begin
      limit = committed[p];
      if (outstanding[p].size() > 0 && int'(outstanding[p][0].low) < limit)
        limit = int'(outstanding[p][0].low);
      while (insert_log[p].size() > 0 && log_base[p] < limit) begin
        apply_entry(p, insert_log[p][0]);
        void'(insert_log[p].pop_front());
        log_base[p]++;
      end
    end
  endfunction

  // A core reset drops every insert that was not known to be applied. A
  // version write may or may not have reached its slot, so the slot becomes
  // undefined.
  function automatic void drop_after_core_reset();
    for (int p = 0; p < LANES; p++) begin
      foreach (insert_log[p][i])
        if (insert_log[p][i].kind == KIND_VERSION)
          slot_state[p][insert_log[p][i].slot].known = 1'b0;
      insert_log[p].delete();
      log_base[p]  = accepted[p];
      committed[p] = accepted[p];
      for (int e = 0; e < HEAD_ENTRIES; e++) begin
        head_state[p][e]  = '0;
        head_latest[p][e] = '0;
      end
      outstanding[p].delete();
      lane_snapshot[p] = '0;
      lane_status[p]   = '0;
    end
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================

  logic [LANES-1:0] lane_enable     = '1;
  logic [LANES-1:0] lane_holding    = '0;
  logic [LANES-1:0] result_ready    = '0;
  int               stall_percent   = 0;
  int               stall_left      [LANES];
  bit               insert_enable   = 1'b1;
  bit               insert_holding  = 1'b0;
  bit               random_drive    = 1'b0;
  bit               ports_quiet     = 1'b0;

  initial
    for (int k = 0; k < LANES; k++)
      stall_left[k] = 0;

  // Inputs change at the falling edge, away from every sampling edge.
  always @(negedge clk_core) begin
    if (random_drive) begin
      req_tvalid <= 8'(random64());
      req_tuser  <= 8'(random64());
      for (int w = 0; w < 13; w++)
        req_tdata[64*w +: 64] <= random64();
      res_tready <= 8'(random64());
      ins_valid  <= 1'(random64());
      ins_data   <= {random64(), random64(), random64()};
    end
    else if (ports_quiet) begin
      req_tvalid <= '0;
      req_tuser  <= '0;
      req_tdata  <= '0;
      res_tready <= '0;
      ins_valid  <= 1'b0;
      ins_data   <= '0;
    end
    else begin
      for (int k = 0; k < LANES; k++) begin
        if (!lane_holding[k] && lane_enable[k] && lane_queue[k].size() > 0)
          lane_holding[k] = 1'b1;
        req_tvalid[k] <= lane_holding[k];
        if (lane_holding[k]) begin
          req_tuser[k]                         <= lane_queue[k][0].tuser;
          req_tdata[REQ_BEAT_BITS*k +: REQ_BEAT_BITS] <= lane_queue[k][0].beat;
        end
      end
      if (!insert_holding && insert_enable && insert_queue.size() > 0)
        insert_holding = 1'b1;
      ins_valid <= insert_holding;
      if (insert_holding)
        ins_data <= insert_queue[0];
      for (int k = 0; k < LANES; k++) begin
        if (stall_left[k] > 0)
          stall_left[k]--;
        else if (stall_percent > 0 && int'((stall_random64() >> 32) % 100) < stall_percent)
          stall_left[k] = stall_random64() > 64'h7FFF_FFFF_FFFF_FFFF ? 1 : 3;
        res_tready[k] <= result_ready[k] && stall_left[k] == 0;
      end
    end
  end

  // ---------------------------------------------------------------- pass-through data
  bit fabric_random = 1'b1;

  always @(negedge clk_fab) begin
    if (fabric_random) begin
      logic [FAB_BITS-1:0] word;
      for (int w = 0; w < 17; w++)
        word[32*w +: 32] = 32'(fabric_random64() >> 16);
      fab_in_data <= word;
    end
  end

  // ---------------------------------------------------------------- scan data
  random_source scan_source = new(64'h6A09_E667_F3BC_C908);

  always @(negedge clk_core)
    if (scan_en)
      scan_in[67:0] <= {4'(scan_source.next()), scan_source.next()};

  always @(negedge clk_fab)
    if (scan_en)
      scan_in[69:68] <= 2'(scan_source.next());

  // ==========================================================================
  // Core monitor: handshakes, results, barriers and core reset
  // ==========================================================================

  bit          scoreboard_on       = 1'b0;
  logic [7:0]  next_tag            [LANES];
  int          barriers_sent       = 0;
  int          barriers_accepted   = 0;
  int          barriers_completed  = 0;
  bit          barrier_pending     = 1'b0;
  longint      results_total       = 0;
  longint      results_open        = 0;
  longint      results_later       = 0;
  longint      requests_total      = 0;
  longint      last_latency        [LANES];
  longint      last_result_cycle   [LANES];
  longint      results_seen        [LANES];

  // throughput window
  bit          measure_armed       = 1'b0;
  longint      measure_first       = -1;
  longint      measure_count       = 0;
  longint      measure_lane_count  [LANES];

  // core reset episode
  int          release_shift       = 0;
  int          functional_ready    = 0;
  bit          core_episode        = 1'b0;
  int          core_fall_edge      = 0;
  bit          core_risen          = 1'b0;
  int          core_rise_edge      = 0;
  bit          core_quiet          = 1'b0;
  bit          core_port_error     = 1'b0;
  logic [LANES-1:0] core_ready_seen = '0;
  bit          core_ins_ready_seen = 1'b0;
  int          core_first_ready    = 0;
  logic [LANES:0] core_first_access = '0;

  initial
    for (int k = 0; k < LANES; k++) begin
      next_tag[k]           = '0;
      last_latency[k]       = 0;
      last_result_cycle[k]  = 0;
      results_seen[k]       = 0;
      measure_lane_count[k] = 0;
    end

  function automatic string allowed_text();
    string text;
    text = allowed_any ? "any" : "";
    for (int i = 0; i < allowed_count; i++)
      text = {text, (i == 0 && !allowed_any) ? "" : " ", $sformatf("%016h", allowed_value[i])};
    return text;
  endfunction

  function automatic void check_result(int lane, logic [71:0] beat);
    pending_t request;
    bit       matched;
    if (outstanding[lane].size() == 0) begin
      fail($sformatf("lane %0d: result %016h tag %02h without an outstanding request",
                     lane, beat[63:0], beat[71:64]));
      return;
    end
    request = outstanding[lane].pop_front();
    last_latency[lane] = core_cycle - longint'(request.cycle);
    last_result_cycle[lane] = core_cycle;
    results_seen[lane]++;
    if (beat[71:64] !== request.tag)
      fail($sformatf("lane %0d: result tag %02h, expected %02h (row %08h)", lane, beat[71:64],
                     request.tag, request.row_id));
    result_set(lane, request, accepted[lane]);
    if (model_overflow)
      fail($sformatf("lane %0d: model overflow for row %08h", lane, request.row_id));
    if (allowed_any || allowed_count > 1)
      results_open++;
    // counted for the summary only
    if (allowed_count > 1 && beat[63:0] !== allowed_value[0])
      results_later++;
    matched = allowed_any;
    for (int i = 0; i < allowed_count; i++)
      if (beat[63:0] === allowed_value[i])
        matched = 1'b1;
    if (!matched)
      fail($sformatf("lane %0d tag %02h row %08h status %0d snapshot %010h: value %016h, allowed %s",
                     lane, request.tag, request.row_id, request.status, request.snapshot,
                     beat[63:0], allowed_text()));
    if (request.file_check && beat[63:0] !== request.file_value)
      fail($sformatf("lane %0d tag %02h row %08h: value %016h, case file expects %016h",
                     lane, request.tag, request.row_id, beat[63:0], request.file_value));
  endfunction

  function automatic void accept_lane_beat(int lane);
    lane_beat_t beat;
    pending_t   request;
    beat = lane_queue[lane].pop_front();
    lane_holding[lane] = 1'b0;
    if (beat.tuser) begin
      lane_snapshot[lane] = beat.beat[39:0];
      lane_status[lane]   = beat.beat[41:40];
      return;
    end
    request.tag        = beat.beat[103:96];
    request.row_id     = beat.beat[31:0];
    request.base       = beat.beat[95:32];
    request.snapshot   = lane_snapshot[lane];
    request.status     = lane_status[lane];
    request.low        = 32'(committed[lane]);
    request.cycle      = 64'(core_cycle);
    request.file_check = beat.file_check;
    request.file_value = beat.file_value;
    outstanding[lane].push_back(request);
    requests_total++;
  endfunction

  function automatic void accept_insert();
    logic [159:0] beat;
    log_entry_t   entry;
    int           partition;
    beat = insert_queue.pop_front();
    insert_holding = 1'b0;
    if (beat[1:0] == KIND_BARRIER) begin
      barriers_accepted++;
      barrier_pending = 1'b1;
      for (int p = 0; p < LANES; p++)
        barrier_mark[p] = accepted[p];
      return;
    end
    partition                    = int'(beat[4:2]);
    entry                        = '0;
    entry.kind                   = beat[1:0];
    entry.slot                   = beat[17:8];
    entry.index                  = beat[15:8];
    entry.version.known          = 1'b1;
    entry.version.commit_ts      = beat[71:32];
    entry.version.byte_mask      = beat[79:72];
    entry.version.value          = beat[143:80];
    entry.version.next_pointer   = beat[27:18];
    entry.version.next_valid     = beat[28];
    entry.head.valid             = beat[26];
    entry.head.row_id            = beat[63:32];
    entry.head.head_pointer      = beat[25:16];
    if (entry.kind == KIND_HEAD) begin
      entry.repeated = head_latest[partition][entry.index] == entry.head;
      head_latest[partition][entry.index] = entry.head;
    end
    insert_log[partition].push_back(entry);
    accepted[partition]++;
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_ns = $realtime;
    if (core_cycle > watchdog_limit && !finished) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_limit));
      finish_run();
    end

    if (!scan_en && scan_out !== '0)
      fail($sformatf("scan_out %h with scan_en 0", scan_out));

    // core reset timing
    if (core_episode) begin
      core_fall_edge++;
      if (core_risen)
        core_rise_edge++;
      if (core_fall_edge == 6)
        core_quiet = 1'b1;
      if (core_quiet && core_risen && core_rise_edge > 265 - release_shift)
        core_quiet = 1'b0;
      if (core_quiet && (|req_tready || ins_ready || |res_tvalid) && !core_port_error) begin
        core_port_error = 1'b1;
        fail($sformatf("core reset: req_tready %b ins_ready %b res_tvalid %b at edge %0d after the fall%s",
                       req_tready, ins_ready, res_tvalid, core_fall_edge,
                       core_risen ? $sformatf(", edge %0d after the release", core_rise_edge) : ""));
      end
      if (core_fall_edge == 6) begin
        drop_after_core_reset();
        barrier_pending    = 1'b0;
        barriers_completed = barriers_accepted;
        scoreboard_on      = 1'b1;
      end

      // Ready set at edge N is seen here at edge N + 1, so edges 265 to 300
      // appear as 266 to 301. The first cycle with ready high must take the
      // offered beat.
      if (core_risen && core_rise_edge > 265 - release_shift) begin
        for (int k = 0; k < LANES; k++)
          if (req_tready[k] && !core_ready_seen[k])
            core_first_access[k] = req_tvalid[k];
        if (ins_ready && !core_ins_ready_seen)
          core_first_access[LANES] = ins_valid;
        core_ready_seen     |= req_tready;
        core_ins_ready_seen |= ins_ready;
        if (core_first_ready == 0 && (|req_tready || ins_ready))
          core_first_ready = core_rise_edge - 1;
        if (core_rise_edge == 301 - release_shift) begin
          if (core_ready_seen != '1 || !core_ins_ready_seen)
            fail($sformatf("core reset: req_tready risen %b, ins_ready risen %b by edge %0d after the release",
                           core_ready_seen, core_ins_ready_seen, 300 - release_shift));
          core_episode = 1'b0;
        end
      end
    end

    if (scoreboard_on && !random_drive) begin
      // requests and configuration beats
      for (int k = 0; k < LANES; k++)
        if (req_tvalid[k] && req_tready[k])
          accept_lane_beat(k);

      // results
      for (int k = 0; k < LANES; k++)
        if (res_tvalid[k] && res_tready[k]) begin
          check_result(k, res_tdata[RES_BEAT_BITS*k +: RES_BEAT_BITS]);
          results_total++;
          if (measure_armed && measure_first < 0)
            measure_first = core_cycle;
          if (measure_first >= 0 && core_cycle < measure_first + 10000) begin
            measure_count++;
            measure_lane_count[k]++;
          end
        end

      // barrier completion, then inserts of this edge
      if (barrier_pending && ins_ready) begin
        barrier_pending = 1'b0;
        barriers_completed++;
        for (int p = 0; p < LANES; p++)
          committed[p] = barrier_mark[p];
      end
      if (ins_valid && ins_ready)
        accept_insert();

      fold_logs();
    end
    else if (!scoreboard_on || random_drive) begin
      lane_holding   = '0;
      insert_holding = 1'b0;
    end
  end

  // ==========================================================================
  // Fabric monitor: two-stage pass-through and fabric reset
  // ==========================================================================

  logic [FAB_BITS-1:0] fab_sample_1 = '0;
  logic [FAB_BITS-1:0] fab_sample_2 = '0;
  int                  fab_history  = 0;
  bit                  fab_checking = 1'b0;
  bit                  fab_episode  = 1'b0;
  int                  fab_fall_edge = 0;
  bit                  fab_risen    = 1'b0;
  int                  fab_rise_edge = 0;
  longint              fab_checked  = 0;
  int                  fab_errors   = 0;

  always @(posedge clk_fab) begin
    logic [FAB_BITS-1:0] normal;
    bit                  must_zero;
    fab_cycle++;
    fab_edge_ns = $realtime;
    normal = fab_sample_2;
    if (fab_episode) begin
      fab_fall_edge++;
      if (fab_risen)
        fab_rise_edge++;
    end
    // cleared at edge 4 of the fall, first capture at edge 7 of the release,
    // both seen one edge later
    must_zero = fab_episode && fab_fall_edge >= 5 && (!fab_risen || fab_rise_edge <= 8 - release_shift);
    if (fab_checking && fab_history >= 2) begin
      fab_checked++;
      if (must_zero ? fab_out_data !== '0 : fab_out_data !== normal) begin
        fab_errors++;
        if (fab_errors <= 5)
          fail($sformatf("pass-through at clk_fab cycle %0d (fall edge %0d, release edge %0d): out %h..., expected %s%h...",
                         fab_cycle, fab_fall_edge, fab_rise_edge, fab_out_data[63:0],
                         must_zero ? "zero " : "", normal[63:0]));
      end
    end
    if (fab_episode && fab_risen && fab_rise_edge >= 10) begin
      fab_episode  = 1'b0;
      fab_checking = 1'b1;
    end
    fab_sample_2 = fab_sample_1;
    fab_sample_1 = fab_in_data;
    if (fab_history < 2)
      fab_history++;
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  // Sequencing runs a quarter period after the rising edge, after the monitor.
  task automatic step();
    @(posedge clk_core);
    #(core_period_ns / 4.0);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) step();
  endtask

  function automatic bit lanes_idle();
    for (int k = 0; k < LANES; k++)
      if (lane_queue[k].size() > 0 || outstanding[k].size() > 0 || lane_holding[k])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (!(lanes_idle() && insert_queue.size() == 0 && !insert_holding && !barrier_pending)) begin
      step();
      waited++;
      if (waited == limit) begin
        fail($sformatf("no idle within %0d cycles: outstanding %0d %0d %0d %0d %0d %0d %0d %0d, inserts queued %0d",
                       limit, outstanding[0].size(), outstanding[1].size(), outstanding[2].size(),
                       outstanding[3].size(), outstanding[4].size(), outstanding[5].size(),
                       outstanding[6].size(), outstanding[7].size(), insert_queue.size()));
        finish_run();
      end
    end
  endtask

  task automatic barrier_and_wait(int limit = 20000);
    int waited;
    insert_queue.push_back(barrier_beat());
    barriers_sent++;
    waited = 0;
    while (barriers_completed < barriers_sent) begin
      step();
      waited++;
      if (waited == limit) begin
        fail($sformatf("barrier not complete within %0d cycles (inserts queued %0d)", limit,
                       insert_queue.size()));
        finish_run();
      end
    end
  endtask

  task automatic send_request(int lane, logic [31:0] row_id, logic [63:0] base);
    lane_beat_t beat;
    beat.tuser      = 1'b0;
    beat.file_check = 1'b0;
    beat.file_value = '0;
    beat.beat       = request_beat(row_id, base, next_tag[lane]);
    next_tag[lane]++;
    lane_queue[lane].push_back(beat);
  endtask

  task automatic send_config(int lane, logic [39:0] snapshot, logic [1:0] status);
    lane_beat_t beat;
    beat.tuser      = 1'b1;
    beat.file_check = 1'b0;
    beat.file_value = '0;
    beat.beat       = config_beat(snapshot, status);
    lane_queue[lane].push_back(beat);
  endtask

  task automatic send_version(int partition, int slot, logic [39:0] commit_ts, logic [7:0] byte_mask,
                              logic [63:0] value, int next_pointer, bit next_valid);
    insert_queue.push_back(version_beat(partition, slot, commit_ts, byte_mask, value, next_pointer,
                                        next_valid));
  endtask

  task automatic send_head(int partition, logic [31:0] row_id, int head_pointer, bit valid);
    insert_queue.push_back(head_beat(partition, row_id, head_pointer, valid));
  endtask

  task automatic send_fence(int partition);
    insert_queue.push_back(fence_beat(partition));
  endtask

  function automatic logic [31:0] row_for_index(int entry);
    logic [31:0] row_id;
    row_id       = 32'(random64());
    row_id[7:0]  = 8'(entry) ^ row_id[31:24] ^ row_id[23:16] ^ row_id[15:8];
    return row_id;
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    $display("SUMMARY run %s seed %0d: %0d core cycles, %0d requests, %0d results (%0d with more than one allowed value, %0d of them not the first allowed), %0d pass-through cycles checked, %0d errors",
             test_name, seed, core_cycle, requests_total, results_total, results_open, results_later,
             fab_checked, error_count);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ---------------------------------------------------------------- resets
  // A reset pin changes at least 120 ps after and 220 ps before every edge of
  // the clocks named, so that the latencies of the reset tables are exact.
  // The pin tasks check the 100 ps and 200 ps of the specification.
  function automatic bit clear_of_edges(bit core, bit fab, real after_ns = 0.12,
                                        real before_ns = 0.22);
    realtime now;
    now = $realtime;
    // power-up changes come before the first edge of either clock
    if (core_cycle == 0 && fab_cycle == 0)
      return 1'b1;
    if (core && (now - core_edge_ns < after_ns || core_edge_ns + core_period_ns - now < before_ns))
      return 1'b0;
    if (fab && (now - fab_edge_ns < after_ns || fab_edge_ns + fab_period_ns - now < before_ns))
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_clear_of_edges(bit core, bit fab);
    while (!clear_of_edges(core, fab))
      #0.01;
  endtask

  task automatic core_reset_fall();
    if (!clear_of_edges(1'b1, 1'b0, 0.1, 0.2))
      fail("bench: rst_core_n falls too close to a clk_core edge");
    rst_core_n          = 1'b0;
    core_episode        = 1'b1;
    core_fall_edge      = 0;
    core_risen          = 1'b0;
    core_rise_edge      = 0;
    core_port_error     = 1'b0;
    core_ready_seen     = '0;
    core_ins_ready_seen = 1'b0;
    core_first_ready    = 0;
    core_first_access   = '0;
  endtask

  task automatic core_reset_rise();
    if (!clear_of_edges(1'b1, 1'b0, 0.1, 0.2))
      fail("bench: rst_core_n rises too close to a clk_core edge");
    rst_core_n     = 1'b1;
    core_risen     = 1'b1;
    core_rise_edge = 0;
  endtask

  task automatic fab_reset_fall();
    if (!clear_of_edges(1'b0, 1'b1, 0.1, 0.2))
      fail("bench: rst_fab_n falls too close to a clk_fab edge");
    rst_fab_n     = 1'b0;
    fab_episode   = 1'b1;
    fab_fall_edge = 0;
    fab_risen     = 1'b0;
    fab_rise_edge = 0;
  endtask

  task automatic fab_reset_rise();
    if (!clear_of_edges(1'b0, 1'b1, 0.1, 0.2))
      fail("bench: rst_fab_n rises too close to a clk_fab edge");
    rst_fab_n     = 1'b1;
    fab_risen     = 1'b1;
    fab_rise_edge = 0;
  endtask

  task automatic wait_core_recovered(int limit = 2000);
    int waited;
    waited = 0;
    while (core_episode) begin
      step();
      waited++;
      if (waited == limit) begin
        fail("core reset episode did not end");
        finish_run();
      end
    end
  endtask

  // Power-up: both resets fall before the first edge of either clock, so
  // that the edges after the fall are counted from a real falling edge.
  task automatic power_up();
    #0.1;
    core_reset_fall();
    fab_reset_fall();
    result_ready = '1;
    wait_cycles(12);
    wait_clear_of_edges(1'b1, 1'b1);
    core_reset_rise();
    fab_reset_rise();
    $asserton(0, dut);
    wait_core_recovered();
  endtask

  // Both pins fall at one instant clear of both clocks and each rises after
  // four cycles of its own clock.
  task automatic reset_both_minimum();
    wait_clear_of_edges(1'b1, 1'b1);
    core_reset_fall();
    fab_reset_fall();
    #(4.0 * fab_period_ns);
    fab_reset_rise();
    #(4.0 * (core_period_ns - fab_period_ns));
    core_reset_rise();
  endtask

  // ==========================================================================
  // Workload helpers
  // ==========================================================================

  logic [31:0] row_list  [LANES][$];
  int          row_head  [LANES][$];
  logic [39:0] lane_view [LANES];

  // A random permutation of the slots of one partition.
  int slot_order [SLOTS];

  task automatic shuffle_slots(bit in_sequence);
    for (int s = 0; s < SLOTS; s++)
      slot_order[s] = s;
    if (!in_sequence)
      for (int s = SLOTS - 1; s > 0; s--) begin
        int other;
        int keep;
        other            = below(s + 1);
        keep             = slot_order[s];
        slot_order[s]    = slot_order[other];
        slot_order[other] = keep;
      end
  endtask

  // Two-version chains, older version in the first slot of each pair,
  // snapshot of each lane between the two commit timestamps.
  task automatic fill_two_version(int rows, bit in_sequence);
    int          pair_slot [LANES][256][2];
    logic [31:0] row_id;
    int          stride;
    for (int p = 0; p < LANES; p++) begin
      lane_view[p] = {2'b01, 38'(random64())};
      row_list[p].delete();
      row_head[p].delete();
      shuffle_slots(in_sequence);
      for (int r = 0; r < rows; r++) begin
        pair_slot[p][r][0] = slot_order[2*r];
        pair_slot[p][r][1] = slot_order[2*r+1];
      end
    end
    stride = 256 / rows;
    for (int r = 0; r < rows; r++)
      for (int p = 0; p < LANES; p++) begin
        logic [39:0] older;
        logic [39:0] newer;
        row_id = row_for_index(r * stride);
        row_list[p].push_back(row_id);
        row_head[p].push_back(pair_slot[p][r][1]);
        older = lane_view[p] - 40'(1 + below(1 << 20));
        newer = lane_view[p] + 40'(1 + below(1 << 20));
        send_version(p, pair_slot[p][r][0], older, 8'(random64()), random64(), 0, 1'b0);
        send_version(p, pair_slot[p][r][1], newer, 8'(random64()), random64(),
                     pair_slot[p][r][0], 1'b1);
        send_head(p, row_id, pair_slot[p][r][1], 1'b1);
      end
  endtask

  task automatic feed_requests(int depth);
    for (int k = 0; k < LANES; k++)
      while (lane_queue[k].size() < depth && row_list[k].size() > 0)
        send_request(k, row_list[k][below(row_list[k].size())], random64());
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ---------------------------------------------------------------- workload
  task automatic run_workload(bit in_sequence);
    real    figure;
    longint start_cycle;
    power_up();
    fill_two_version(256, in_sequence);
    barrier_and_wait(20000);
    for (int k = 0; k < LANES; k++)
      send_config(k, lane_view[k], STATUS_SNAPSHOT);
    measure_armed = 1'b1;
    start_cycle   = core_cycle;
    while (measure_first < 0 || core_cycle < measure_first + 10000) begin
      feed_requests(4);
      step();
      if (core_cycle - start_cycle > 12000) begin
        fail("workload: no first result");
        finish_run();
      end
    end
    wait_idle();
    figure = real'(measure_count) / 10.0;
    $display("FIGURE rows_per_kcycle %0.1f", figure);
    $display("FIGURE window_start_ns %0.1f", real'(measure_first) * core_period_ns);
    $display("FIGURE window_end_ns %0.1f", real'(measure_first + 10000) * core_period_ns);
    for (int k = 0; k < LANES; k++)
      $display("workload lane %0d: %0d rows in the window", k, measure_lane_count[k]);
    if (figure < 7920.0)
      fail($sformatf("rows_per_kcycle %0.1f is below 7920", figure));
  endtask

  // ---------------------------------------------------------------- stalls
  task automatic run_stalls();
    longint long_start;
    longint odd_before;
    longint odd_after;
    power_up();
    fill_two_version(32, 1'b0);
    barrier_and_wait();
    for (int k = 0; k < LANES; k++)
      send_config(k, lane_view[k], STATUS_SNAPSHOT);
    stall_percent = 4;
    repeat (1500) begin
      valid_gaps();
      feed_requests(4);
      keep_inserting(1);
      step();
    end
    lane_enable   = '1;
    insert_enable = 1'b1;

    // long stall on the even lanes, odd lanes held ready
    stall_percent = 0;
    long_start = core_cycle;
    result_ready = 8'b1010_1010;
    repeat (100) begin
      feed_requests(4);
      step();
    end
    odd_before = results_seen[1] + results_seen[3] + results_seen[5] + results_seen[7];
    while (core_cycle < long_start + 9900) begin
      feed_requests(4);
      step();
    end
    odd_after = results_seen[1] + results_seen[3] + results_seen[5] + results_seen[7];
    if (odd_after - odd_before < (4 * 9800 * 99) / 100)
      fail($sformatf("odd lanes returned %0d rows in 9,800 cycles while the even lanes stalled",
                     odd_after - odd_before));
    while (core_cycle < long_start + 10000) begin
      feed_requests(4);
      step();
    end
    result_ready  = '1;
    stall_percent = 4;
    repeat (600) begin
      valid_gaps();
      feed_requests(4);
      keep_inserting(1);
      step();
    end
    stall_percent = 0;
    lane_enable   = '1;
    insert_enable = 1'b1;
    single_beat_releases();
    wait_idle();
  endtask

  // Every lane is held back until its result queues fill, then res_tready
  // rises for one cycle in every 24 while requests keep coming. Each queue
  // between the walks and the pins is then full, and moves by one entry, at
  // each of its positions in turn.
  task automatic single_beat_releases();
    result_ready = '0;
    repeat (40) begin
      feed_requests(4);
      step();
    end
    for (int n = 0; n < 24; n++) begin
      result_ready = '1;
      feed_requests(4);
      step();
      result_ready = '0;
      repeat (23) begin
        feed_requests(4);
        step();
      end
    end
    result_ready = '1;
  endtask

  function automatic void valid_gaps();
    for (int k = 0; k < LANES; k++)
      lane_enable[k] = below(8) != 0;
    insert_enable = below(4) != 0;
  endfunction

  // ---------------------------------------------------------------- configuration
  task automatic run_config();
    logic [39:0] stamps [8];
    power_up();
    stamps = '{40'd0, 40'd1, 40'd100, 40'd101, 40'd5000, 40'h7F_FFFF_FFFF, 40'h80_0000_0000,
               TS_ONES};
    // Chain ends point at a version with commit timestamp 0, which a walk
    // that ran past the end would take.
    for (int p = 0; p < LANES; p++) begin
      int trap;
      shuffle_slots(1'b0);
      row_list[p].delete();
      trap = slot_order[1000];
      send_version(p, trap, 40'd0, 8'hFF, random64(), 0, 1'b0);
      for (int r = 0; r < 48; r++) begin
        logic [31:0] row_id;
        int          length;
        row_id = row_for_index(5 * r + p);
        row_list[p].push_back(row_id);
        length = 1 + below(4);
        for (int v = length - 1; v >= 0; v--)
          send_version(p, slot_order[4*r + v], below(3) == 0 ? stamps[below(8)] : 40'(below(6000)),
                       8'(random64()), random64(), v == length - 1 ? trap : slot_order[4*r + v + 1],
                       v != length - 1);
        send_head(p, row_id, slot_order[4*r], 1'b1);
      end
    end
    barrier_and_wait();

    // mixed stream with random gaps and stalls
    stall_percent = 3;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      for (int k = 0; k < LANES; k++) begin
        lane_enable[k] = below(10) != 0;
        while (lane_queue[k].size() < 3) begin
          if (below(6) == 0)
            send_config(k, below(3) == 0 ? stamps[below(8)] : 40'(below(6000)), 2'(below(4)));
          else
            send_request(k, row_list[k][below(row_list[k].size())], random64());
        end
      end
      step();
    end
    lane_enable   = '1;
    stall_percent = 0;
    wait_idle();
    crowded_chain_ends();
    waiting_for_context();
  endtask

  // Looped walks hold all contexts but one, which serves forty one-hit rows
  // in turn, so requests stand in front of the walk engine and one leaves
  // as the next arrives. Neighbouring requests name different rows, and
  // each row hits a version of its own with a full byte mask.
  localparam int WAITING_ROWS = 40;

  task automatic waiting_for_context();
    logic [31:0] loop_row  [LANES];
    logic [31:0] short_row [LANES][WAITING_ROWS];
    for (int p = 0; p < LANES; p++) begin
      for (int b = 0; b < 4; b++)
        send_version(p, 1000 + b, 40'd5000, 8'(random64()), random64(), 1000 + (b + 1) % 4, 1'b1);
      loop_row[p] = row_for_index(8'hF0);
      send_head(p, loop_row[p], 1000, 1'b1);
      for (int r = 0; r < WAITING_ROWS; r++) begin
        send_version(p, 2 * r + 1, 40'd10, 8'hFF, random64(), 0, 1'b0);
        send_version(p, 2 * r, 40'd5000, 8'(random64()), random64(), 2 * r + 1, 1'b1);
        short_row[p][r] = row_for_index(8'h10 + r);
        send_head(p, short_row[p][r], 2 * r, 1'b1);
      end
    end
    barrier_and_wait();
    for (int k = 0; k < LANES; k++) begin
      send_config(k, 40'd1000, STATUS_SNAPSHOT);
      repeat (WALK_CONTEXTS - 1)
        send_request(k, loop_row[k], random64());
      for (int n = 0; n < 48; n++)
        send_request(k, short_row[k][n % WAITING_ROWS], random64());
    end
    wait_idle();
  endtask

  // Twelve long walks hold most contexts while short chains end, one after
  // the other, in the remaining ones, with the other banks reading words
  // whose next pointer is valid. Every chain ends on a version newer than
  // the snapshot, and its end points at a trap with commit timestamp 0.
  task automatic crowded_chain_ends();
    logic [31:0] long_row  [LANES][12];
    logic [31:0] short_row [LANES][8];
    for (int p = 0; p < LANES; p++) begin
      int trap;
      int next;
      shuffle_slots(1'b0);
      trap = slot_order[SLOTS - 1];
      send_version(p, trap, 40'd0, 8'hFF, random64(), 0, 1'b0);
      next = 0;
      for (int r = 0; r < 20; r++) begin
        int          length;
        logic [31:0] row_id;
        length = r < 12 ? 16 : 1 + r % 2;
        for (int h = length - 1; h >= 0; h--)
          send_version(p, slot_order[next + h], 40'd5000, 8'(random64()), random64(),
                       h == length - 1 ? trap : slot_order[next + h + 1], h != length - 1);
        row_id = row_for_index(8'h40 + 5 * r + p);
        send_head(p, row_id, slot_order[next], 1'b1);
        if (r < 12)
          long_row[p][r] = row_id;
        else
          short_row[p][r - 12] = row_id;
        next += length;
      end
    end
    barrier_and_wait();
    for (int k = 0; k < LANES; k++)
      send_config(k, 40'd1000, STATUS_SNAPSHOT);
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < LANES; k++) begin
        for (int r = 0; r < 12; r++)
          send_request(k, long_row[k][r], random64());
        for (int n = 0; n < 30; n++)
          send_request(k, short_row[k][below(8)], random64());
      end
      wait_idle();
    end
  endtask

  // ---------------------------------------------------------------- case files
  logic [255:0] script_memory [SCRIPT_WORDS];

  task automatic run_script(string path);
    logic [255:0] record;
    lane_beat_t   beat;
    int           lane;
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script_memory[i] = '0;
    $readmemh(path, script_memory);
    for (int i = 0; i < SCRIPT_WORDS; i++) begin
      record = script_memory[i];
      case (record[255:248])
        OP_INSERT: insert_queue.push_back(record[159:0]);
        OP_LANE: begin
          lane            = int'(record[242:240]);
          beat.tuser      = record[232];
          beat.file_check = record[224];
          beat.file_value = record[223:160];
          beat.beat       = record[103:0];
          lane_queue[lane].push_back(beat);
        end
        OP_BARRIER: barrier_and_wait();
        OP_WAIT:    wait_cycles(int'(record[31:0]));
        OP_IDLE:    wait_idle();
        OP_END:     return;
        default: begin
          fail($sformatf("%s: unknown record %0d", path, i));
          return;
        end
      endcase
    end
    fail($sformatf("%s: no end record", path));
  endtask

  // ---------------------------------------------------------------- chains
  // After the case file, every context of every partition walks a chain of
  // 1,000 slots that hits at its last slot, or a loop over the four banks
  // that ends after 1,024 reads.
  int long_chain  [LANES][$];
  int spare_slots [LANES][$];

  task automatic run_chains();
    power_up();
    run_script("tests/cases/chains.hex");
    for (int p = 0; p < LANES; p++) begin
      int          loop [4];
      logic [31:0] long_row;
      logic [31:0] loop_row;
      int          chain [$];
      shuffle_slots(1'b0);
      spare_slots[p].delete();
      foreach (slot_order[s])
        if (slot_order[s] < 1020 && chain.size() < 1000)
          chain.push_back(slot_order[s]);
        else if (slot_order[s] < 1020)
          spare_slots[p].push_back(slot_order[s]);
      long_chain[p] = chain;
      for (int h = 999; h >= 0; h--)
        send_version(p, chain[h], h == 999 ? 40'd10 : 40'd900, 8'(random64()), random64(),
                     h == 999 ? 0 : chain[h + 1], h != 999);
      for (int b = 0; b < 4; b++)
        loop[b] = 1020 + b;
      for (int b = 0; b < 4; b++)
        send_version(p, loop[b], 40'd900, 8'(random64()), random64(), loop[(b + 1) % 4], 1'b1);
      long_row = row_for_index(8'hA0 + p);
      loop_row = row_for_index(8'hB0 + p);
      send_head(p, long_row, chain[0], 1'b1);
      send_head(p, loop_row, loop[0], 1'b1);
      row_list[p].delete();
      row_list[p].push_back(long_row);
      row_list[p].push_back(loop_row);
    end
    barrier_and_wait();
    // loops first, so that every context takes one
    for (int k = 0; k < LANES; k++) begin
      send_config(k, 40'd100, STATUS_SNAPSHOT);
      for (int n = 0; n < 26; n++)
        send_request(k, row_list[k][1], random64());
      for (int n = 0; n < 13; n++)
        send_request(k, row_list[k][0], random64());
    end
    wait_idle(30000);
    chain_of_every_slot();
  endtask

  // The spare slots and the loop are put in front of the 1,000-slot chain, so
  // that one chain holds every slot and hits at its 1,024th read. Every
  // context takes one of these walks at once, and each must return the hit,
  // since a walk ends without a hit only after reading 1,024 slots.
  task automatic chain_of_every_slot();
    logic [31:0] full_row [LANES];
    for (int p = 0; p < LANES; p++) begin
      int prefix [$];
      prefix = spare_slots[p];
      for (int b = 0; b < 4; b++)
        prefix.push_back(1020 + b);
      if (prefix.size() + long_chain[p].size() != SLOTS)
        fail($sformatf("chains: partition %0d chain holds %0d slots, not %0d", p,
                       prefix.size() + long_chain[p].size(), SLOTS));
      // a full byte mask, so that the hit differs from every base
      send_version(p, long_chain[p][long_chain[p].size() - 1], 40'd10, 8'hFF, random64(), 0, 1'b0);
      for (int h = prefix.size() - 1; h >= 0; h--)
        send_version(p, prefix[h], 40'd900, 8'(random64()), random64(),
                     h == prefix.size() - 1 ? long_chain[p][0] : prefix[h + 1], 1'b1);
      full_row[p] = row_for_index(8'hD0 + p);
      send_head(p, full_row[p], prefix[0], 1'b1);
    end
    barrier_and_wait();
    for (int k = 0; k < LANES; k++)
      repeat (WALK_CONTEXTS)
        send_request(k, full_row[k], random64());
    wait_idle(30000);
  endtask

  // ---------------------------------------------------------------- spacing
  // Chains of 1 to 12 hops, a 60-hop chain and a looped chain in every
  // partition. Even lanes keep every slot in one bank.
  int          spacing_hops [16];
  logic [31:0] spacing_row  [LANES][16];
  longint      spacing_latency [4][LANES][16];

  task automatic build_spacing_chains();
    for (int p = 0; p < LANES; p++) begin
      int next_word;
      int pool [$];
      next_word = 0;
      shuffle_slots(1'b0);
      foreach (slot_order[s])
        if (slot_order[s] < 800)
          pool.push_back(slot_order[s]);
      for (int c = 0; c < 16; c++) begin
        int slots [$];
        int length;
        bit looped;
        length = spacing_hops[c];
        looped = c == 15;
        for (int h = 0; h < length; h++)
          if (p % 2 == 0)
            slots.push_back(4 * (next_word + h) + (p / 2) % 4);
          else
            slots.push_back(pool[next_word + h]);
        next_word += length;
        spacing_row[p][c] = row_for_index(c + 16 * p);
        // every version newer than the snapshot but the last; miss chains end
        for (int h = length - 1; h >= 0; h--) begin
          bit last;
          last = h == length - 1;
          send_version(p, slots[h], (last && c < 13) ? 40'd10 : 40'd900, 8'(random64()), random64(),
                       last ? (looped ? slots[0] : 0) : slots[h + 1], !last || looped);
        end
        send_head(p, spacing_row[p][c], slots[0], 1'b1);
      end
    end
  endtask

  task automatic measure_spacing(int phase, int lanes_mask, bit stream_writes);
    for (int c = 0; c < 16; c++) begin
      int wait_limit;
      for (int k = 0; k < LANES; k++)
        if (lanes_mask[k])
          send_request(k, spacing_row[k][c], random64());
      wait_limit = 5 * (c == 15 ? MAX_HOPS : spacing_hops[c]) + 400;
      for (int w = 0; w < wait_limit && !lanes_idle(); w++) begin
        if (stream_writes && insert_queue.size() < 4)
          for (int k = 0; k < LANES; k++)
            if (lanes_mask[k])
              send_version(k, 4 * (200 + below(56)) + (k % 2 == 0 ? (k / 2) % 4 : below(4)),
                           40'd5, 8'(random64()), random64(), 0, 1'b0);
        step();
      end
      if (!lanes_idle()) begin
        fail($sformatf("spacing: chain of %0d hops did not return", spacing_hops[c]));
        finish_run();
      end
      for (int k = 0; k < LANES; k++)
        spacing_latency[phase][k][c] = lanes_mask[k] ? last_latency[k] : 0;
      wait_cycles(6);
    end
    wait_idle();
  endtask

  // ---------------------------------------------------------------- bank sharing
  // Ten requests for one row walk the same 40-hop chain, which keeps every
  // slot in one bank. Round-robin gives each of the ten contexts one hop in
  // every ten cycles, so the walks end within about ten cycles of each other
  // and the batch takes about ten cycles per hop. Each bank is taken in turn.
  localparam int SHARE_COUNT = 10;
  localparam int SHARE_HOPS  = 40;

  logic [31:0] share_row [LANES][4];

  task automatic build_sharing_chains();
    for (int p = 0; p < LANES; p++)
      for (int b = 0; b < 4; b++) begin
        for (int h = SHARE_HOPS - 1; h >= 0; h--)
          send_version(p, 4 * (200 + h) + b, h == SHARE_HOPS - 1 ? 40'd10 : 40'd900, 8'(random64()),
                       random64(), 4 * (201 + h) + b, h != SHARE_HOPS - 1);
        share_row[p][b] = row_for_index(128 + 4 * p + b);
        send_head(p, share_row[p][b], 4 * 200 + b, 1'b1);
      end
    barrier_and_wait();
  endtask

  task automatic measure_sharing();
    build_sharing_chains();
    for (int b = 0; b < 4; b++) begin
      longint seen_before [LANES];
      longint first_accept [LANES];
      longint first_result [LANES];
      longint bound;
      for (int k = 0; k < LANES; k++) begin
        seen_before[k]  = results_seen[k];
        first_accept[k] = -1;
        first_result[k] = -1;
        for (int n = 0; n < SHARE_COUNT; n++)
          send_request(k, share_row[k][b], random64());
      end
      for (int w = 0; w < 20 * SHARE_COUNT * SHARE_HOPS && !lanes_idle(); w++) begin
        step();
        for (int k = 0; k < LANES; k++)
          if (first_result[k] < 0 && results_seen[k] > seen_before[k]) begin
            first_result[k] = last_result_cycle[k];
            first_accept[k] = last_result_cycle[k] - last_latency[k];
          end
      end
      if (!lanes_idle()) begin
        fail($sformatf("sharing: bank %0d batch did not return", b));
        finish_run();
      end
      for (int k = 0; k < LANES; k++) begin
        bound = first_accept[k] + spacing_latency[0][k][0] + SHARE_COUNT * (SHARE_HOPS + 1);
        $display("sharing lane %0d bank %0d: results from %0d to %0d cycles after the first request, spread %0d",
                 k, b, first_result[k] - first_accept[k], last_result_cycle[k] - first_accept[k],
                 last_result_cycle[k] - first_result[k]);
        if (last_result_cycle[k] - first_result[k] > 2 * SHARE_COUNT)
          fail($sformatf("sharing lane %0d bank %0d: results of one batch spread over %0d cycles",
                         k, b, last_result_cycle[k] - first_result[k]));
        if (last_result_cycle[k] > bound)
          fail($sformatf("sharing lane %0d bank %0d: last result %0d cycles after the first request, bound %0d",
                         k, b, last_result_cycle[k] - first_accept[k], bound - first_accept[k]));
      end
      wait_cycles(6);
    end
  endtask

  task automatic run_spacing();
    power_up();
    for (int c = 0; c < 12; c++)
      spacing_hops[c] = c + 1;
    spacing_hops[12] = 60;
    spacing_hops[13] = 1;
    spacing_hops[14] = 4;
    spacing_hops[15] = 3;
    build_spacing_chains();
    barrier_and_wait();
    for (int k = 0; k < LANES; k++)
      send_config(k, 40'd100, STATUS_SNAPSHOT);

    measure_spacing(0, 8'hFF, 1'b0);
    measure_spacing(1, 8'h01, 1'b1);
    measure_spacing(2, 8'hFF, 1'b1);

    for (int phase = 0; phase < 3; phase++)
      for (int k = 0; k < LANES; k++) begin
        longint one_hop;
        if (phase == 1 && k != 0)
          continue;
        one_hop = spacing_latency[phase][k][0];
        for (int c = 0; c < 16; c++) begin
          longint expected;
          // hit chains 0..12; miss chains 13, 14; loop 15 reads 1,024 slots
          if (c < 13)
            expected = one_hop + 5 * (spacing_hops[c] - 1);
          else if (c < 15)
            expected = spacing_latency[phase][k][13] + 5 * (spacing_hops[c] - 1);
          else
            expected = spacing_latency[phase][k][13] + 5 * (MAX_HOPS - 1);
          if (spacing_latency[phase][k][c] != expected)
            fail($sformatf("spacing phase %0d lane %0d: %0d-hop %s latency %0d cycles, expected %0d",
                           phase, k, c == 15 ? MAX_HOPS : spacing_hops[c],
                           c < 13 ? "hit" : "miss", spacing_latency[phase][k][c], expected));
          if (phase > 0 && spacing_latency[phase][k][c] != spacing_latency[0][k][c])
            fail($sformatf("spacing lane %0d chain %0d: latency %0d with version writes, %0d without",
                           k, c, spacing_latency[phase][k][c], spacing_latency[0][k][c]));
        end
      end
    $display("spacing: lone 1-hop latency %0d cycles, 12-hop %0d, 60-hop %0d, 1,024-read loop %0d",
             spacing_latency[0][0][0], spacing_latency[0][0][11], spacing_latency[0][0][12],
             spacing_latency[0][0][15]);

    measure_sharing();
  endtask

  // ---------------------------------------------------------------- concurrent inserts
  // The engine model keeps each row's chain as a list of slots and reuses a
  // slot only after a fence, except on purpose in a few unfenced rewrites.
  // Arrays of queues are sized to a power of two, since the simulator
  // mixes up the elements of other sizes.
  int          chain_slots [LANES][32][$];
  logic [39:0] chain_top   [LANES][32];
  logic [31:0] chain_row   [LANES][32];
  int          free_slots  [LANES][$];

  task automatic write_chain(int p, int r);
    int length;
    length = chain_slots[p][r].size();
    for (int h = length - 1; h >= 0; h--)
      send_version(p, chain_slots[p][r][h], chain_top[p][r] - 40'(60 * h), 8'(random64()),
                   random64(), h == length - 1 ? 0 : chain_slots[p][r][h + 1], h != length - 1);
  endtask

  task automatic run_concurrent();
    power_up();
    for (int p = 0; p < LANES; p++) begin
      shuffle_slots(1'b0);
      free_slots[p].delete();
      row_list[p].delete();
      for (int r = 0; r < 24; r++) begin
        int length;
        chain_slots[p][r].delete();
        length = r < 16 ? 3 : 30;
        for (int h = 0; h < length; h++)
          chain_slots[p][r].push_back(slot_order[40 * r + h]);
        chain_top[p][r] = r < 16 ? 40'(400 + below(100)) : 40'd5000;
        chain_row[p][r] = row_for_index(7 * r + p);
        write_chain(p, r);
        send_head(p, chain_row[p][r], chain_slots[p][r][0], 1'b1);
        if (r < 16)
          row_list[p].push_back(chain_row[p][r]);
      end
      for (int s = 960; s < SLOTS; s++)
        free_slots[p].push_back(slot_order[s]);
    end
    barrier_and_wait();

    for (int round = 0; round < 80; round++) begin
      bit light;
      int focus;
      int focus_victim [2];
      int lead;
      light           = round % 2 == 1;
      focus           = below(LANES);
      focus_victim[0] = below(16);
      focus_victim[1] = below(16);
      lead            = 2 + below(10);

      // heavy rounds: long walks on every lane, then short requests that wait
      // for contexts
      if (!light)
        for (int k = 0; k < LANES; k++) begin
          if (below(3) == 0)
            send_config(k, 40'(150 + below(300)), below(8) == 0 ? STATUS_NEWEST : STATUS_SNAPSHOT);
          for (int n = 0; n < 3; n++)
            send_request(k, chain_row[k][16 + below(8)], random64());
          for (int n = 0; n < 6; n++)
            send_request(k, row_list[k][below(16)], random64());
        end

      // light rounds: sparse walks of the victims just before their unlink
      if (light)
        for (int t = 0; t < lead; t++) begin
          if (t % 2 == 0)
            send_request(focus, chain_row[focus][focus_victim[(t / 2) % 2]], random64());
          step();
        end

      // unlink, fence, reuse in two partitions
      for (int n = 0; n < 2; n++) begin
        int p;
        int victim;
        int donor;
        int freed;
        int where;
        bit fenced;
        p      = light ? focus : below(LANES);
        fenced = below(10) != 0;
        donor  = below(16);
        victim = light ? focus_victim[n] : below(16);
        if (chain_slots[p][victim].size() < 2 || victim == donor) begin
          // grow the victim instead
          if (free_slots[p].size() == 0)
            continue;
          freed = free_slots[p].pop_front();
          chain_slots[p][victim].push_front(freed);
          chain_top[p][victim] += 60;
          send_version(p, freed, chain_top[p][victim], 8'(random64()), random64(),
                       chain_slots[p][victim][1], chain_slots[p][victim].size() > 1);
          send_head(p, chain_row[p][victim], freed, 1'b1);
          continue;
        end
        where = below(chain_slots[p][victim].size());
        freed = chain_slots[p][victim][where];
        if (where == 0)
          send_head(p, chain_row[p][victim], chain_slots[p][victim][1], 1'b1);
        else begin
          int h;
          h = where - 1;
          send_version(p, chain_slots[p][victim][h], chain_top[p][victim] - 40'(60 * h),
                       8'(random64()), random64(),
                       where + 1 < chain_slots[p][victim].size() ? chain_slots[p][victim][where + 1] : 0,
                       where + 1 < chain_slots[p][victim].size());
        end
        chain_slots[p][victim].delete(where);
        if (fenced)
          send_fence(p);
        // the freed slot becomes the donor's newest version
        chain_slots[p][donor].push_front(freed);
        chain_top[p][donor] += 60;
        send_version(p, freed, chain_top[p][donor], 8'(random64()), random64(),
                     chain_slots[p][donor][1], 1'b1);
        send_head(p, chain_row[p][donor], freed, 1'b1);
        // keep chains short enough
        if (chain_slots[p][donor].size() > 6) begin
          int last;
          last = chain_slots[p][donor].size() - 1;
          send_version(p, chain_slots[p][donor][last - 1], chain_top[p][donor] - 40'(60 * (last - 1)),
                       8'(random64()), random64(), 0, 1'b0);
          send_fence(p);
          free_slots[p].push_back(chain_slots[p][donor][last]);
          chain_slots[p][donor].delete(last);
        end
      end
      if (light)
        for (int t = 0; t < 16; t++) begin
          if (t % 2 == 0)
            send_request(focus, chain_row[focus][focus_victim[(t / 2) % 2]], random64());
          step();
        end
      wait_cycles(20 + below(40));
      if (round % 6 == 5)
        barrier_and_wait();
    end
    wait_idle();
  endtask

  // ---------------------------------------------------------------- resets
  // Idempotent rewrites keep the insert stream busy without changing content.
  task automatic keep_inserting(int partition_count);
    for (int n = 0; n < partition_count && insert_queue.size() < 4; n++) begin
      int p;
      int r;
      p = below(LANES);
      if (row_list[p].size() == 0)
        continue;
      r = below(row_list[p].size());
      send_head(p, row_list[p][r], row_head[p][r], 1'b1);
    end
  endtask

  // The first request of each lane runs on the lane's configuration as it
  // stands, which is the reset value after a core reset.
  task automatic fresh_rows(int rows);
    fill_two_version(rows, 1'b0);
    barrier_and_wait();
    for (int k = 0; k < LANES; k++) begin
      send_request(k, row_list[k][0], random64());
      send_config(k, lane_view[k], STATUS_SNAPSHOT);
    end
  endtask

  task automatic traffic(int cycles, bit with_inserts);
    repeat (cycles) begin
      feed_requests(3);
      if (with_inserts)
        keep_inserting(2);
      step();
    end
  endtask

  // Remove queued beats that are not yet offered, so that the traffic after
  // reset starts fresh. Offered beats stay, since a valid is held until the
  // transfer.
  task automatic trim_queues();
    for (int k = 0; k < LANES; k++)
      while (lane_queue[k].size() > (lane_holding[k] ? 1 : 0))
        void'(lane_queue[k].pop_back());
    while (insert_queue.size() > (insert_holding ? 1 : 0))
      void'(insert_queue.pop_back());
  endtask

  // Every lane and the insert port offer a beat through the reset, so the
  // first cycle with ready high carries a transfer.
  task automatic offer_after_reset();
    trim_queues();
    for (int k = 0; k < LANES; k++)
      if (lane_queue[k].size() == 0 && row_list[k].size() > 0)
        send_request(k, row_list[k][below(row_list[k].size())], random64());
    if (insert_queue.size() == 0 && row_list[0].size() > 0)
      send_head(0, row_list[0][0], row_head[0][0], 1'b1);
  endtask

  task automatic check_first_access();
    if (core_first_access != '1)
      fail($sformatf("core reset: first ready cycle without a transfer on ports %b (bit 8 is the insert port)",
                     core_first_access));
    $display("core reset: ready %0d edges after the release, transfers in the first ready cycle %b",
             core_first_ready, core_first_access);
    if (release_shift == 0)
      functional_ready = core_first_ready;
    else if (core_first_ready != functional_ready - release_shift)
      fail($sformatf("core reset in test mode: ready at edge %0d after the release, %0d edges before the functional edge %0d expected",
                     core_first_ready, release_shift, functional_ready));
  endtask

  // Each reset alone at eight cycle offsets into a full-rate stream, with
  // valids held through the reset.
  task automatic run_reset_alone();
    power_up();
    for (int offset = 0; offset < 8; offset++) begin
      // before the first reset every head-table entry holds a row
      if (offset == 0) begin
        for (int p = 0; p < LANES; p++) begin
          row_list[p].delete();
          row_head[p].delete();
          send_version(p, 1023, 40'd0, 8'hFF, random64(), 0, 1'b0);
          for (int e = 0; e < HEAD_ENTRIES; e++) begin
            row_list[p].push_back(row_for_index(e));
            row_head[p].push_back(1023);
            send_head(p, row_list[p][e], 1023, 1'b1);
          end
        end
        barrier_and_wait();
      end
      else
        fresh_rows(8);
      traffic(60 + offset, 1'b1);
      @(posedge clk_core);
      #(core_period_ns * (0.2 + 0.6 * real'(below(100)) / 100.0));
      core_reset_fall();
      repeat (8 + 2 * offset) begin
        feed_requests(2);
        keep_inserting(1);
        step();
      end
      offer_after_reset();
      core_reset_rise();
      wait_core_recovered();
      check_first_access();
      wait_idle();
      // every old row misses after the head-table clear
      if (offset == 0) begin
        for (int k = 0; k < LANES; k++)
          foreach (row_list[k][e])
            send_request(k, row_list[k][e], random64());
        wait_idle();
      end
    end

    // fabric reset in mid-traffic; the core keeps running
    fresh_rows(16);
    for (int offset = 0; offset < 8; offset++) begin
      traffic(40 + offset, 1'b1);
      @(posedge clk_fab);
      #(0.15 + 0.09 * real'(offset));
      fab_reset_fall();
      traffic(6 + offset, 1'b1);
      wait_clear_of_edges(1'b0, 1'b1);
      fab_reset_rise();
      traffic(20, 1'b1);
    end
    wait_idle();

    // In test mode the pins bypass the synchronizers, so a release takes
    // effect three edges earlier and an assertion as early as before.
    test_mode     = 1'b1;
    release_shift = 3;
    traffic(40, 1'b1);
    @(posedge clk_core);
    #(core_period_ns * 0.5);
    wait_clear_of_edges(1'b1, 1'b0);
    core_reset_fall();
    traffic(10, 1'b1);
    offer_after_reset();
    wait_clear_of_edges(1'b1, 1'b0);
    core_reset_rise();
    wait_core_recovered();
    check_first_access();
    fresh_rows(8);
    traffic(40, 1'b1);
    @(posedge clk_fab);
    #0.4;
    fab_reset_fall();
    traffic(8, 1'b1);
    wait_clear_of_edges(1'b0, 1'b1);
    fab_reset_rise();
    traffic(20, 1'b1);
    wait_idle();
    test_mode     = 1'b0;
    release_shift = 0;
    traffic(100, 1'b1);
    wait_idle();
    reset_under_walks();
  endtask

  // Core resets while every context walks a 24-hop chain, so that every bank
  // has hops in flight. After each reset every partition takes two fences
  // and a barrier, which must complete, and every row is read again.
  localparam int BUSY_HOPS = 24;

  task automatic restore_busy_rows();
    for (int p = 0; p < LANES; p++) begin
      foreach (row_list[p][r])
        send_head(p, row_list[p][r], row_head[p][r], 1'b1);
      send_fence(p);
      send_fence(p);
    end
    barrier_and_wait(4000);
    for (int k = 0; k < LANES; k++) begin
      send_config(k, 40'd100, STATUS_SNAPSHOT);
      foreach (row_list[k][r])
        send_request(k, row_list[k][r], random64());
    end
    wait_idle();
  endtask

  task automatic reset_under_walks();
    for (int p = 0; p < LANES; p++) begin
      shuffle_slots(1'b0);
      row_list[p].delete();
      row_head[p].delete();
      for (int r = 0; r < 16; r++) begin
        for (int h = BUSY_HOPS - 1; h >= 0; h--)
          send_version(p, slot_order[BUSY_HOPS * r + h], h == BUSY_HOPS - 1 ? 40'd10 : 40'd900,
                       8'(random64()), random64(),
                       h == BUSY_HOPS - 1 ? 0 : slot_order[BUSY_HOPS * r + h + 1], h != BUSY_HOPS - 1);
        row_list[p].push_back(row_for_index(8'h60 + r));
        row_head[p].push_back(slot_order[BUSY_HOPS * r]);
      end
    end
    for (int round = 0; round < 6; round++) begin
      restore_busy_rows();
      traffic(60 + 7 * round, 1'b1);
      @(posedge clk_core);
      #(core_period_ns * (0.2 + 0.6 * real'(below(100)) / 100.0));
      core_reset_fall();
      repeat (8) begin
        feed_requests(2);
        step();
      end
      offer_after_reset();
      core_reset_rise();
      wait_core_recovered();
      check_first_access();
      wait_idle();
    end
    restore_busy_rows();
  endtask

  task automatic run_reset_min();
    bit need_rows;
    // random start: pins high, inputs random, nothing judged
    rst_core_n   = 1'b1;
    rst_fab_n    = 1'b1;
    random_drive = 1'b1;
    fab_checking = 1'b0;
    result_ready = '1;
    wait_cycles(20 + below(10));
    random_drive = 1'b0;
    need_rows    = 1'b0;

    // kinds: 0 core alone, 1 fabric alone, 2 both; offsets 0 to 15 into the stream
    for (int i = 0; i < 48; i++) begin
      int  kind;
      int  offset;
      real phase;
      kind   = i % 3;
      offset = i / 3;
      phase  = 0.9 * real'(below(100)) / 100.0;
      if (need_rows)
        fresh_rows(4);
      need_rows = 1'b0;
      if (i > 0)
        repeat (offset) begin
          feed_requests(3);
          keep_inserting(2);
          step();
        end

      // four cycles of the own clock, both resets from one instant that is
      // clear of the edges of both clocks
      @(posedge clk_core);
      #(core_period_ns * phase);
      wait_clear_of_edges(kind != 1, kind != 0);
      if (kind != 1)
        core_reset_fall();
      if (kind != 0)
        fab_reset_fall();
      if (kind == 0) begin
        #(4.0 * core_period_ns);
        core_reset_rise();
      end
      else if (kind == 1) begin
        #(4.0 * fab_period_ns);
        fab_reset_rise();
      end
      else begin
        #(4.0 * fab_period_ns);
        fab_reset_rise();
        #(4.0 * (core_period_ns - fab_period_ns));
        core_reset_rise();
      end

      // the stream goes on through a fabric reset
      if (kind == 1)
        traffic(20, 1'b1);
      else begin
        // beats offered before edge 6 may still be taken before the reset
        while (!core_quiet)
          step();
        offer_after_reset();
        wait_core_recovered();
        if (i > 0)
          check_first_access();
        need_rows = 1'b1;
      end
      wait_idle();

      // core reset at i 0, fabric reset at i 1
      if (i == 1)
        $asserton(0, dut);
    end
    fresh_rows(8);
    traffic(200, 1'b1);
    wait_idle();
  endtask

  // ---------------------------------------------------------------- ordering
  // A version write to the bank of a lone walk, at every offset from the
  // request: hops take precedence, so the latency never changes. The writes
  // repeat the slot contents, so the walk reads the same chain whichever
  // content it meets.
  task automatic replay_write_beside_hop();
    int          lane;
    logic [31:0] row_id;
    int          slots [3];
    longint      alone;
    lane   = 3;
    row_id = row_for_index(8'hF3);
    for (int h = 0; h < 3; h++)
      slots[h] = 4 * (300 + h);
    for (int h = 2; h >= 0; h--)
      send_version(lane, slots[h], 40'd900, 8'hFF, 64'(h), h == 2 ? 0 : slots[h + 1], h != 2);
    send_head(lane, row_id, slots[0], 1'b1);
    barrier_and_wait();
    send_config(lane, 40'd0, STATUS_SNAPSHOT);
    send_request(lane, row_id, random64());
    wait_idle();
    alone = last_latency[lane];
    for (int variant = 0; variant < 3; variant++)
      for (int offset = 0; offset < 32; offset++) begin
        send_request(lane, row_id, random64());
        wait_cycles(offset);
        if (variant < 2)
          send_version(lane, slots[variant], 40'd900, 8'hFF, 64'(variant), slots[variant + 1], 1'b1);
        else
          send_version(lane, 4 * 310, 40'd5, 8'hFF, random64(), 0, 1'b0);
        wait_idle();
        if (last_latency[lane] != alone)
          fail($sformatf("write beside a hop: latency %0d with a write %0d cycles after the request (variant %0d), %0d alone",
                         last_latency[lane], offset, variant, alone));
      end
    $display("write beside a hop: three-hop latency %0d cycles at every offset", alone);
  endtask

  // A walk that read its head before a fence keeps the old content of its
  // last slot, although the chain is unlinked, fenced and that slot rewritten
  // while the walk is under way. The walk takes about 500 cycles, so a
  // rewrite let through early lands long before the walk reads the slot.
  // Two rounds run back to back, so that consecutive fences are covered.
  localparam int FENCE_HOPS = 100;

  task automatic fence_outlives_walk();
    for (int k = 0; k < LANES; k++)
      send_config(k, 40'd100, STATUS_SNAPSHOT);
    for (int round = 0; round < 2; round++) begin
      logic [31:0] row_id [LANES];
      int          last   [LANES];
      for (int p = 0; p < LANES; p++) begin
        int chain [$];
        shuffle_slots(1'b0);
        for (int h = 0; h < FENCE_HOPS; h++)
          chain.push_back(slot_order[h]);
        for (int h = FENCE_HOPS - 1; h >= 0; h--)
          send_version(p, chain[h], h == FENCE_HOPS - 1 ? 40'd10 : 40'd900, 8'(random64()), random64(),
                       h == FENCE_HOPS - 1 ? 0 : chain[h + 1], h != FENCE_HOPS - 1);
        row_id[p] = row_for_index(8'hC0 + round);
        last[p]   = chain[FENCE_HOPS - 1];
        send_head(p, row_id[p], chain[0], 1'b1);
      end
      barrier_and_wait();
      for (int k = 0; k < LANES; k++)
        send_request(k, row_id[k], random64());
      wait_cycles(30);
      for (int p = 0; p < LANES; p++) begin
        send_head(p, row_id[p], 0, 1'b0);
        send_fence(p);
        send_version(p, last[p], 40'd10, 8'hFF, random64(), 0, 1'b0);
      end
      wait_idle();
    end
  endtask

  // Every lane asks for one row in every cycle while the insert stream offers
  // the same head write to partition 0 at a given rate. A head read that
  // loses the port to a head write takes the next cycle, so lane 0 keeps at
  // least one read in two cycles, and lanes 1 to 7 one row per cycle. The
  // bound allows 50 rows for the results in flight at the window's ends.
  localparam int STORM_SLOT    = 10;
  localparam int STORM_WARM_UP = 100;
  localparam int STORM_EDGE    = 50;

  logic [31:0] storm_row;

  task automatic storm_cycles(int cycles, int permille);
    repeat (cycles) begin
      for (int k = 0; k < LANES; k++)
        while (lane_queue[k].size() < 2)
          send_request(k, storm_row, random64());
      while (insert_queue.size() < 2)
        send_head(0, storm_row, STORM_SLOT, 1'b1);
      insert_enable = below(1000) < permille;
      step();
    end
  endtask

  task automatic head_write_storm();
    int rates   [4];
    int windows [4];
    reset_both_minimum();
    wait_core_recovered();

    storm_row = row_for_index(below(HEAD_ENTRIES));
    send_version(0, STORM_SLOT, 40'd1, 8'hFF, random64(), 0, 1'b0);
    send_head(0, storm_row, STORM_SLOT, 1'b1);
    barrier_and_wait();
    for (int k = 0; k < LANES; k++)
      send_config(k, 40'd5, STATUS_SNAPSHOT);

    rates   = '{1000, 950, 800, 500};
    windows = '{2000, 1000, 1000, 1000};
    for (int phase = 0; phase < 4; phase++) begin
      longint seen_before [LANES];
      longint rows        [LANES];
      longint lowest;
      int     writes;
      storm_cycles(STORM_WARM_UP, rates[phase]);
      for (int k = 0; k < LANES; k++)
        seen_before[k] = results_seen[k];
      writes = accepted[0];
      storm_cycles(windows[phase], rates[phase]);
      writes = accepted[0] - writes;
      lowest = windows[phase];
      for (int k = 0; k < LANES; k++) begin
        rows[k] = results_seen[k] - seen_before[k];
        if (k > 0 && rows[k] < lowest)
          lowest = rows[k];
      end
      $display("head write storm: offered %0d per 1,000 cycles, %0d head writes taken, lane 0 %0d rows and lanes 1 to 7 at least %0d in %0d cycles",
               rates[phase], writes, rows[0], lowest, windows[phase]);
      if (rows[0] < windows[phase] / 2 - STORM_EDGE)
        fail($sformatf("head write storm: lane 0 returned %0d rows in %0d cycles with head writes offered at %0d per 1,000, expected at least %0d",
                       rows[0], windows[phase], rates[phase], windows[phase] / 2 - STORM_EDGE));
      if (lowest < (windows[phase] * 99) / 100)
        fail($sformatf("head write storm: a lane of 1 to 7 returned %0d rows in %0d cycles",
                       lowest, windows[phase]));

      // the writes stop and every request must still be answered
      insert_enable = 1'b1;
      wait_idle(4000);
      barrier_and_wait(4000);
    end
    for (int k = 0; k < LANES; k++)
      repeat (20)
        send_request(k, storm_row, random64());
    wait_idle();
  endtask

  task automatic run_ordering();
    power_up();
    run_script("tests/cases/ordering.hex");
    replay_write_beside_hop();
    fence_outlives_walk();
    head_write_storm();
  endtask

  // ---------------------------------------------------------------- scan session
  // Two-version rows, 16-hop rows whose walks are under way when shift
  // starts, and slots that no chain reaches for version writes of random
  // content.
  localparam int SCAN_LONG_HOPS = 16;

  int scratch_slots [LANES][$];

  task automatic build_mixed_rows();
    for (int p = 0; p < LANES; p++) begin
      lane_view[p] = {2'b01, 38'(random64())};
      row_list[p].delete();
      row_head[p].delete();
      scratch_slots[p].delete();
      shuffle_slots(1'b0);
      for (int r = 0; r < 24; r++) begin
        logic [31:0] row_id;
        row_id = row_for_index(8 * r + p);
        send_version(p, slot_order[2*r], lane_view[p] - 40'(1 + below(1 << 20)), 8'(random64()),
                     random64(), 0, 1'b0);
        send_version(p, slot_order[2*r+1], lane_view[p] + 40'(1 + below(1 << 20)), 8'(random64()),
                     random64(), slot_order[2*r], 1'b1);
        send_head(p, row_id, slot_order[2*r+1], 1'b1);
        row_list[p].push_back(row_id);
        row_head[p].push_back(slot_order[2*r+1]);
      end
      for (int r = 0; r < 8; r++) begin
        logic [31:0] row_id;
        int          first;
        first  = 48 + SCAN_LONG_HOPS * r;
        row_id = row_for_index(8 * (24 + r) + p);
        for (int h = SCAN_LONG_HOPS - 1; h >= 0; h--)
          send_version(p, slot_order[first + h],
                       h == SCAN_LONG_HOPS - 1 ? lane_view[p] - 40'd7 : lane_view[p] + 40'(1 + h),
                       8'(random64()), random64(),
                       h == SCAN_LONG_HOPS - 1 ? 0 : slot_order[first + h + 1], h != SCAN_LONG_HOPS - 1);
        send_head(p, row_id, slot_order[first], 1'b1);
        row_list[p].push_back(row_id);
        row_head[p].push_back(slot_order[first]);
      end
      for (int s = 300; s < 400; s++)
        scratch_slots[p].push_back(slot_order[s]);
    end
  endtask

  // Requests of present and absent rows and configuration beats of every
  // status, inserts that leave every chain as it is, fences and barriers.
  task automatic mixed_traffic(int cycles);
    repeat (cycles) begin
      valid_gaps();
      for (int k = 0; k < LANES; k++)
        while (lane_queue[k].size() < 3) begin
          int choice;
          choice = below(16);
          if (choice == 0)
            send_config(k, below(4) == 0 ? TS_ONES : lane_view[k] + 40'(below(40)) - 40'd20,
                        2'(below(4)));
          else if (choice == 1)
            send_request(k, row_for_index(below(HEAD_ENTRIES)), random64());
          else
            send_request(k, row_list[k][below(row_list[k].size())], random64());
        end
      if (insert_queue.size() < 3) begin
        int p;
        int choice;
        p      = below(LANES);
        choice = below(20);
        if (choice < 10) begin
          int r;
          r = below(row_list[p].size());
          send_head(p, row_list[p][r], row_head[p][r], 1'b1);
        end
        else if (choice < 17)
          send_version(p, scratch_slots[p][below(scratch_slots[p].size())], 40'(random64()),
                       8'(random64()), random64(), below(SLOTS), 1'(random64()));
        else if (choice < 19)
          send_fence(p);
        else begin
          insert_queue.push_back(barrier_beat());
          barriers_sent++;
        end
      end
      step();
    end
    lane_enable   = '1;
    insert_enable = 1'b1;
  endtask

  real core_functional_ns = 1.111;
  real fab_functional_ns  = 1.000;

  task automatic set_clock_periods(real core_ns, real fab_ns);
    core_period_ns = core_ns;
    core_high_ns   = $itor($rtoi(core_ns * 500.0 + 0.5)) / 1000.0;
    core_low_ns    = core_ns - core_high_ns;
    fab_period_ns  = fab_ns;
  endtask

  // Shift mode starts and ends between clock edges, and both reset pins stay
  // high through it. The pins reach only the synchronizers, which are off the
  // chains, and in test mode a low pin would hold the logic in reset rather
  // than leave it in the state that the shift produces.
  task automatic enter_shift();
    @(posedge clk_core);
    #(core_period_ns * (0.2 + 0.6 * real'(below(100)) / 100.0));
    wait_clear_of_edges(1'b1, 1'b1);
    ports_quiet   = 1'b1;
    scoreboard_on = 1'b0;
    req_tvalid    = '0;
    req_tuser     = '0;
    req_tdata     = '0;
    res_tready    = '0;
    ins_valid     = 1'b0;
    ins_data      = '0;
    fabric_random = 1'b0;
    fab_checking  = 1'b0;
    fab_in_data   = '0;
    scan_en       = 1'b1;
    test_mode     = 1'b1;
    set_clock_periods(10.0, 10.0);

    // queued beats are withdrawn, and every slot may have been written
    for (int k = 0; k < LANES; k++)
      lane_queue[k].delete();
    insert_queue.delete();
    barriers_sent = barriers_accepted;
    stall_percent = 0;
    for (int p = 0; p < LANES; p++)
      for (int s = 0; s < SLOTS; s++)
        slot_state[p][s].known = 1'b0;
  endtask

  task automatic leave_shift();
    @(posedge clk_core);
    #(core_period_ns / 4.0);
    wait_clear_of_edges(1'b1, 1'b1);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    set_clock_periods(core_functional_ns, fab_functional_ns);
    fabric_random = 1'b1;
  endtask

  task automatic run_scan_session();
    int shift_cycles;
    int idle_cycles;
    core_functional_ns = core_period_ns;
    fab_functional_ns  = fab_period_ns;
    power_up();
    build_mixed_rows();
    barrier_and_wait();
    for (int k = 0; k < LANES; k++)
      send_config(k, lane_view[k], STATUS_SNAPSHOT);
    stall_percent = 4;
    mixed_traffic(2000);

    shift_cycles = 300 + below(201);
    idle_cycles  = 4 + below(40);
    $display("scan session: shift for %0d cycles from core cycle %0d, then %0d functional cycles before the resets",
             shift_cycles, core_cycle, idle_cycles);
    enter_shift();
    wait_cycles(shift_cycles);
    leave_shift();
    wait_cycles(idle_cycles);

    reset_both_minimum();
    while (!core_quiet)
      step();
    ports_quiet = 1'b0;
    offer_after_reset();
    wait_core_recovered();
    check_first_access();
    wait_idle();

    fresh_rows(16);
    traffic(800, 1'b1);
    wait_idle();
  endtask

  // ---------------------------------------------------------------- pass-through
  task automatic run_passthrough();
    power_up();
    wait_cycles(2000);
    @(posedge clk_fab);
    #(0.62);
    fab_reset_fall();
    wait_cycles(30);
    wait_clear_of_edges(1'b0, 1'b1);
    fab_reset_rise();
    wait_cycles(1000);
    fabric_random = 1'b0;
    fab_in_data   = '1;
    wait_cycles(20);
    fab_in_data   = '0;
    wait_cycles(20);
    fabric_random = 1'b1;
    wait_cycles(200);
    if (fab_checked < 3000)
      fail($sformatf("pass-through checked on %0d cycles only", fab_checked));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    // Off until the first reset of both domains, because the state before it is arbitrary and a spurious low at a partition's reset arms its checks.
    $assertoff(0, dut);
    #0;
    stimulus_source.reseed(64'(seed) * 64'h1000_0000_0001);
    fabric_source.reseed(64'(seed) << 7);
    stall_source.reseed(64'(seed) << 3);
    $display("run %s seed %0d, clk_core %0.3f ns, clk_fab %0.3f ns", test_name, seed,
             core_period_ns, fab_period_ns);
    case (test_name)
      "workload":     begin watchdog_limit = 40000;  run_workload(1'b0); end
      "workload_seq": begin watchdog_limit = 40000;  run_workload(1'b1); end
      "concurrent":   begin watchdog_limit = 40000;  run_concurrent(); end
      "stalls":       begin watchdog_limit = 30000;  run_stalls(); end
      "config":       begin watchdog_limit = 30000;  run_config(); end
      "chains":       begin watchdog_limit = 90000;  run_chains(); end
      "spacing":      begin watchdog_limit = 40000;  run_spacing(); end
      "reset_alone":  begin watchdog_limit = 30000;  run_reset_alone(); end
      "reset_min":    begin watchdog_limit = 60000;  run_reset_min(); end
      "passthrough":  begin watchdog_limit = 20000;  run_passthrough(); end
      "ordering":     begin watchdog_limit = 60000;  run_ordering(); end
      "scan_session": begin watchdog_limit = 20000;  run_scan_session(); end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    wait_idle();
    finish_run();
  end

endmodule
