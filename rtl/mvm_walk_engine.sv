// ============================================================================
// mvm_walk_engine.sv  Walk contexts, bank arbiters and the hop loop
// ============================================================================

module mvm_walk_engine
  import mvm_pkg::*;
#(
  parameter int CONTEXTS = 16
)
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  start_valid,
  input  walk_start_t           start_entry,
  output logic                  start_take,
  input  logic                  walk_stall,

  input  logic                  version_valid,
  input  logic [SLOT_BITS-1:0]  version_slot,
  input  version_word_t         version_word,
  output logic                  version_accept,
  output logic                  version_lost,

  output logic                  finish_valid,
  output logic [SEQ_BITS-1:0]   finish_seq,
  output logic                  finish_epoch,
  output logic [MASK_BITS-1:0]  finish_mask,
  output logic [VALUE_BITS-1:0] finish_value
);

  // ---------------------------------------------------------------- arbitration helpers
  // Bit i of lower_any is set when any bit below i is set. The prefix is
  // built in log2(CONTEXTS) OR levels to keep the grant path short.
  function automatic logic [CONTEXTS-1:0] lower_any(input logic [CONTEXTS-1:0] bits);
    logic [CONTEXTS-1:0] result;
    result = bits << 1;
    for (int span = 1; span < CONTEXTS; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  function automatic logic [CONTEXTS-1:0] first_set(input logic [CONTEXTS-1:0] bits);
    return bits & ~lower_any(bits);
  endfunction

  function automatic logic [CONTEXTS-1:0] round_robin(input logic [CONTEXTS-1:0] requests,
                                                       input logic [CONTEXTS-1:0] after_last);
    logic [CONTEXTS-1:0] masked;
    masked = requests & after_last;
    return masked != '0 ? first_set(masked) : first_set(requests);
  endfunction

  function automatic logic [CONTEXT_ID_BITS-1:0] context_number(input logic [CONTEXTS-1:0] one_hot);
    logic [CONTEXT_ID_BITS-1:0] number;
    number = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (one_hot[i]) begin
        number = number | CONTEXT_ID_BITS'(i);
      end
    end
    return number;
  endfunction

  function automatic logic [BANKS-1:0] bank_of(input logic [1:0] bank);
    return BANKS'(1) << bank;
  endfunction

  // ---------------------------------------------------------------- context state
  // Each context is idle, requesting its bank, waiting for a hop result, or
  // done and waiting for completion. The state is kept one-hot.
  logic [CONTEXTS-1:0]       context_idle;
  logic [CONTEXTS-1:0]       context_request;
  logic [CONTEXTS-1:0]       context_wait;
  logic [CONTEXTS-1:0]       context_done;
  logic [BANKS-1:0]          context_bank     [CONTEXTS];
  logic [7:0]                context_word     [CONTEXTS];
  logic [HOP_COUNT_BITS-1:0] context_hops     [CONTEXTS];
  logic [MASK_BITS-1:0]      context_mask     [CONTEXTS];
  logic [VALUE_BITS-1:0]     context_value    [CONTEXTS];
  logic [SEQ_BITS-1:0]       context_seq      [CONTEXTS];
  logic                      context_epoch    [CONTEXTS];
  logic [TS_BITS-1:0]        context_snapshot [CONTEXTS];

  // ---------------------------------------------------------------- allocation
  logic [CONTEXTS-1:0] allocate;

  assign start_take = start_valid && !walk_stall && context_idle != '0;
  assign allocate   = start_take ? first_set(context_idle) : '0;

  // ---------------------------------------------------------------- bank arbiters
  logic [CONTEXTS-1:0] bank_requests   [BANKS];
  logic [CONTEXTS-1:0] bank_grant      [BANKS];
  logic [CONTEXTS-1:0] bank_after_last [BANKS];
  logic [7:0]          grant_word      [BANKS];
  logic [BANKS-1:0]    bank_busy;
  logic [CONTEXTS-1:0] granted;

  always_comb begin
    granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        bank_requests[b][i] = context_request[i] && context_bank[i][b];
      end
      bank_busy[b]  = bank_requests[b] != '0;
      bank_grant[b] = round_robin(bank_requests[b], bank_after_last[b]);
      grant_word[b] = '0;
      for (int i = 0; i < CONTEXTS; i++) begin
        grant_word[b] = grant_word[b] | ({8{bank_grant[b][i]}} & context_word[i]);
      end
      granted = granted | bank_grant[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        bank_after_last[b] <= '0;
      end else if (bank_busy[b]) begin
        bank_after_last[b] <= lower_any(bank_grant[b]);
      end
    end
  end

  // ---------------------------------------------------------------- version writes
  // A version write takes its bank only in a cycle without a hop request.
  logic [BANKS-1:0] version_bank;
  logic [BANKS-1:0] version_go;

  assign version_bank   = version_valid ? bank_of(version_slot[1:0]) : '0;
  assign version_go     = version_bank & ~bank_busy;
  assign version_accept = version_go != '0;
  assign version_lost   = (version_bank & bank_busy) != '0;

  logic          write_clk;
  version_word_t write_word_q;

  mvm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (version_accept),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word_q <= version_word;
  end

  // ---------------------------------------------------------------- edge 1: bank address
  logic [BANKS-1:0]    bank_enable_q;
  logic [BANKS-1:0]    bank_write_q;
  logic [7:0]          bank_address_q [BANKS];
  logic [CONTEXTS-1:0] issue_grant_q  [BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        bank_enable_q[b] <= 1'b0;
        bank_write_q[b]  <= 1'b0;
        issue_grant_q[b] <= '0;
      end else begin
        bank_enable_q[b] <= bank_busy[b] || version_go[b];
        bank_write_q[b]  <= version_go[b];
        issue_grant_q[b] <= bank_grant[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_address_q[b] <= bank_busy[b] ? grant_word[b] : version_slot[9:2];
    end
  end

  // ---------------------------------------------------------------- edge 2: delta banks
  logic [127:0] bank_read_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mvm_sram_256x128 u_bank (
      .clk        (clk),
      .enable     (bank_enable_q[b]),
      .write      (bank_write_q[b]),
      .address    (bank_address_q[b]),
      .write_data ({5'b0, write_word_q}),
      .read_data  (bank_read_data[b])
    );
  end

  logic [BANKS-1:0]           hop_valid_2;
  logic [CONTEXT_ID_BITS-1:0] hop_context_2 [BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        hop_valid_2[b] <= 1'b0;
      end else begin
        hop_valid_2[b] <= issue_grant_q[b] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      hop_context_2[b] <= context_number(issue_grant_q[b]);
    end
  end

  // ---------------------------------------------------------------- edge 3: read data beside the bank
  // The snapshot of the issuing context is fetched while the bank reads, so
  // that the compare after edge 3 sees only registers beside the bank.
  logic [BANKS-1:0]           hop_valid_3;
  logic [CONTEXT_ID_BITS-1:0] hop_context_3  [BANKS];
  logic [TS_BITS-1:0]         hop_snapshot_3 [BANKS];
  version_word_t              read_word_3    [BANKS];
  logic [TS_BITS-1:0]         issue_snapshot [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      issue_snapshot[b] = '0;
      for (int i = 0; i < CONTEXTS; i++) begin
        if (hop_context_2[b] == CONTEXT_ID_BITS'(i)) begin
          issue_snapshot[b] = context_snapshot[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        hop_valid_3[b] <= 1'b0;
      end else begin
        hop_valid_3[b] <= hop_valid_2[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      hop_context_3[b]  <= hop_context_2[b];
      hop_snapshot_3[b] <= issue_snapshot[b];
      read_word_3[b]    <= bank_read_data[b][122:0];
    end
  end

  // ---------------------------------------------------------------- edge 4: hop result at the context array
  // Each bank keeps its own hop result. The choice between banks is made in
  // front of each context after edge 4, which is safe because a context has
  // at most one hop in flight.
  logic [CONTEXTS-1:0]   result_select     [BANKS];
  logic [BANKS-1:0]      result_hit;
  logic [BANKS-1:0]      result_next_valid;
  logic [SLOT_BITS-1:0]  result_next       [BANKS];
  logic [MASK_BITS-1:0]  result_mask       [BANKS];
  logic [VALUE_BITS-1:0] result_value      [BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        result_select[b] <= '0;
      end else begin
        result_select[b] <= hop_valid_3[b] ? CONTEXTS'(1) << hop_context_3[b] : '0;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_result
    version_word_t word;

    assign word = read_word_3[b];

    always_ff @(posedge clk) begin
      result_hit[b]        <= word.commit_ts <= hop_snapshot_3[b];
      result_next_valid[b] <= word.next_valid;
      result_next[b]       <= word.next;
      result_mask[b]       <= word.mask;
      result_value[b]      <= word.value;
    end
  end

  // ---------------------------------------------------------------- edge 5: context update
  logic [CONTEXTS-1:0]   matched;
  logic [CONTEXTS-1:0]   matched_hit;
  logic [CONTEXTS-1:0]   matched_next_valid;
  logic [SLOT_BITS-1:0]  matched_next  [CONTEXTS];
  logic [MASK_BITS-1:0]  matched_mask  [CONTEXTS];
  logic [VALUE_BITS-1:0] matched_value [CONTEXTS];
  logic [CONTEXTS-1:0]   continue_walk;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      matched[i]            = 1'b0;
      matched_hit[i]        = 1'b0;
      matched_next_valid[i] = 1'b0;
      matched_next[i]       = '0;
      matched_mask[i]       = '0;
      matched_value[i]      = '0;
      for (int b = 0; b < BANKS; b++) begin
        matched[i]            = matched[i] | result_select[b][i];
        matched_hit[i]        = matched_hit[i] | (result_select[b][i] & result_hit[b]);
        matched_next_valid[i] = matched_next_valid[i] | (result_select[b][i] & result_next_valid[b]);
        matched_next[i]       = matched_next[i] | ({SLOT_BITS{result_select[b][i]}} & result_next[b]);
        matched_mask[i]       = matched_mask[i] | ({MASK_BITS{result_select[b][i]}} & result_mask[b]);
        matched_value[i]      = matched_value[i] | ({VALUE_BITS{result_select[b][i]}} & result_value[b]);
      end
      continue_walk[i] = matched[i] && !matched_hit[i] && matched_next_valid[i] && context_hops[i] != HOP_COUNT_BITS'(MAX_HOPS - 1);
    end
  end

  // ---------------------------------------------------------------- completion pick
  logic [CONTEXTS-1:0] picked;
  logic [CONTEXTS-1:0] pick_after_last;

  assign picked       = round_robin(context_done, pick_after_last);
  assign finish_valid = context_done != '0;

  always_comb begin
    finish_seq   = '0;
    finish_epoch = 1'b0;
    finish_mask  = '0;
    finish_value = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      finish_seq   = finish_seq | ({SEQ_BITS{picked[i]}} & context_seq[i]);
      finish_epoch = finish_epoch | (picked[i] & context_epoch[i]);
      finish_mask  = finish_mask | ({MASK_BITS{picked[i]}} & context_mask[i]);
      finish_value = finish_value | ({VALUE_BITS{picked[i]}} & context_value[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_after_last <= '0;
    end else if (finish_valid) begin
      pick_after_last <= lower_any(picked);
    end
  end

  // ---------------------------------------------------------------- context registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_idle    <= '1;
      context_request <= '0;
      context_wait    <= '0;
      context_done    <= '0;
    end else begin
      context_idle    <= (context_idle & ~allocate) | picked;
      context_request <= (allocate & {CONTEXTS{start_entry.walk}}) | (context_request & ~granted) | continue_walk;
      context_wait    <= granted | (context_wait & ~matched);
      context_done    <= (allocate & {CONTEXTS{!start_entry.walk}}) | (matched & ~continue_walk) | (context_done & ~picked);
    end
  end

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    logic start_clk;
    logic walk_clk;

    mvm_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    mvm_clock_gate u_walk_gate (
      .clk         (clk),
      .enable      (allocate[i] || matched[i]),
      .test_enable (scan_en),
      .gated_clk   (walk_clk)
    );

    logic [SEQ_BITS-1:0]       seq_q;
    logic                      epoch_q;
    logic [TS_BITS-1:0]        snapshot_q;
    logic [7:0]                word_q;
    logic [BANKS-1:0]          bank_q;
    logic [HOP_COUNT_BITS-1:0] hops_q;
    logic [MASK_BITS-1:0]      mask_q;
    logic [VALUE_BITS-1:0]     value_q;

    always_ff @(posedge start_clk) begin
      seq_q      <= start_entry.seq;
      epoch_q    <= start_entry.epoch;
      snapshot_q <= start_entry.snapshot;
    end

    always_ff @(posedge walk_clk) begin
      if (allocate[i]) begin
        word_q <= start_entry.head[9:2];
        bank_q <= bank_of(start_entry.head[1:0]);
        hops_q <= '0;
        mask_q <= '0;
      end else begin
        word_q <= matched_next[i][9:2];
        bank_q <= bank_of(matched_next[i][1:0]);
        hops_q <= hops_q + 1'b1;
        mask_q <= matched_hit[i] ? matched_mask[i] : '0;
      end
      value_q <= matched_value[i];
    end

    assign context_seq[i]      = seq_q;
    assign context_epoch[i]    = epoch_q;
    assign context_snapshot[i] = snapshot_q;
    assign context_word[i]     = word_q;
    assign context_bank[i]     = bank_q;
    assign context_hops[i]     = hops_q;
    assign context_mask[i]     = mask_q;
    assign context_value[i]    = value_q;

    // ---------------------------------------------------------------- checks
    // A waiting context has exactly one hop in the four loop registers, and
    // that pipeline never stalls, so its next request follows its grant by
    // exactly five edges.
    logic [3:0] state_bits;
    logic [4*BANKS-1:0] hop_places;

    assign state_bits = {context_idle[i], context_request[i], context_wait[i], context_done[i]};

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        hop_places[4*b]     = issue_grant_q[b][i];
        hop_places[4*b + 1] = hop_valid_2[b] && hop_context_2[b] == CONTEXT_ID_BITS'(i);
        hop_places[4*b + 2] = hop_valid_3[b] && hop_context_3[b] == CONTEXT_ID_BITS'(i);
        hop_places[4*b + 3] = result_select[b][i];
      end
    end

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

    single_state  : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) state_bits != '0 && (state_bits & (state_bits - 1'b1)) == '0);
    one_hop_ahead : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) (hop_places & (hop_places - 1'b1)) == '0);
    wait_has_hop  : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) context_wait[i] == (hop_places != '0));
`endif
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
`ifndef SYNTHESIS
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
      if (scan_en)
        checks_armed <= 1'b0;
      else if (!rst_n)
        checks_armed <= 1'b1;
    end

    one_hop_per_bank : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) (bank_grant[b] & (bank_grant[b] - 1'b1)) == '0);
    lone_request     : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) !bank_busy[b] || bank_grant[b] != '0);
`endif
  end

endmodule
