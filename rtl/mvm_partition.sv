// ============================================================================
// mvm_partition.sv  One lane's version walker, hardened once
// ============================================================================

module mvm_partition
  import mvm_pkg::*;
#(
  parameter int CONTEXTS = 16
)
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     req_valid,
  input  logic [PART_REQ_BITS-1:0] req_data,
  output logic                     req_credit,

  output logic                     res_valid,
  output logic [RES_BEAT_BITS-1:0] res_data,
  input  logic                     res_credit,

  input  logic                     ins_valid,
  input  logic [PART_INS_BITS-1:0] ins_data,
  output logic                     ins_credit,

  output logic                     ready,

  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     test_mode,
  input  logic [7:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]               scan_out
);

  // ---------------------------------------------------------------- reset taps
  // The first register drives the port registers, the second every other
  // register, so the ports stop one edge before the logic behind them.
  logic rst_port_n;
  logic rst_leaf_n;

  always_ff @(posedge clk) begin
    rst_port_n <= rst_n;
    rst_leaf_n <= rst_port_n;
  end

  // ---------------------------------------------------------------- input registers
  logic                     req_valid_q;
  logic [PART_REQ_BITS-1:0] req_data_q;
  logic                     res_credit_q;
  logic                     ins_valid_q;
  logic [PART_INS_BITS-1:0] ins_data_q;
  logic                     ins_clk;

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      req_valid_q  <= 1'b0;
      res_credit_q <= 1'b0;
      ins_valid_q  <= 1'b0;
    end else begin
      req_valid_q  <= req_valid;
      res_credit_q <= res_credit;
      ins_valid_q  <= ins_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_data_q <= req_data;
  end

  mvm_clock_gate u_ins_gate (
    .clk         (clk),
    .enable      (ins_valid),
    .test_enable (scan_en),
    .gated_clk   (ins_clk)
  );

  always_ff @(posedge ins_clk) begin
    ins_data_q <= ins_data;
  end

  // ---------------------------------------------------------------- units
  logic                  request_pop;
  logic                  stash_write;
  logic [SEQ_BITS-1:0]   stash_write_seq;
  logic [VALUE_BITS-1:0] stash_write_base;
  logic [TAG_BITS-1:0]   stash_write_tag;
  logic                  seq_release;
  logic                  head_write;
  logic [INDEX_BITS-1:0] head_write_index;
  head_entry_t           head_write_entry;
  logic                  head_read_owed;
  logic                  walk_stall;
  logic                  epoch;
  logic                  start_valid;
  walk_start_t           start_entry;
  logic                  start_take;
  logic                  version_valid;
  logic [SLOT_BITS-1:0]  version_slot;
  version_word_t         version_word;
  logic                  version_accept;
  logic                  version_lost;
  logic                  finish_valid;
  logic [SEQ_BITS-1:0]   finish_seq;
  logic                  finish_epoch;
  logic [MASK_BITS-1:0]  finish_mask;
  logic [VALUE_BITS-1:0] finish_value;
  logic                  release_valid;
  logic                  release_epoch;
  logic                  base_read;
  logic [SEQ_BITS-1:0]   base_read_seq;
  logic [VALUE_BITS-1:0] base_read_data;
  logic                  done_valid;
  logic [SEQ_BITS-1:0]   done_seq;
  logic                  reorder_write;
  logic [SEQ_BITS-1:0]   reorder_write_seq;
  logic [VALUE_BITS-1:0] reorder_write_value;
  logic                  reorder_read;
  logic [SEQ_BITS-1:0]   reorder_read_seq;
  logic [VALUE_BITS-1:0] reorder_read_data;
  logic                  insert_applied;
  logic                  clear_done;
  logic                     send_valid;
  logic [RES_BEAT_BITS-1:0] send_data;

  mvm_request_intake u_request_intake (
    .clk              (clk),
    .rst_n            (rst_leaf_n),
    .scan_en          (scan_en),
    .request_valid    (req_valid_q),
    .request_data     (req_data_q),
    .request_pop      (request_pop),
    .stash_write      (stash_write),
    .stash_write_seq  (stash_write_seq),
    .stash_write_base (stash_write_base),
    .stash_write_tag  (stash_write_tag),
    .seq_release      (seq_release),
    .head_write       (head_write),
    .head_write_index (head_write_index),
    .head_write_entry (head_write_entry),
    .head_read_owed   (head_read_owed),
    .walk_stall       (walk_stall),
    .epoch            (epoch),
    .start_valid      (start_valid),
    .start_entry      (start_entry),
    .start_take       (start_take)
  );

  mvm_walk_engine #(
    .CONTEXTS (CONTEXTS)
  ) u_walk_engine (
    .clk            (clk),
    .rst_n          (rst_leaf_n),
    .scan_en        (scan_en),
    .start_valid    (start_valid),
    .start_entry    (start_entry),
    .start_take     (start_take),
    .walk_stall     (walk_stall),
    .version_valid  (version_valid),
    .version_slot   (version_slot),
    .version_word   (version_word),
    .version_accept (version_accept),
    .version_lost   (version_lost),
    .finish_valid   (finish_valid),
    .finish_seq     (finish_seq),
    .finish_epoch   (finish_epoch),
    .finish_mask    (finish_mask),
    .finish_value   (finish_value)
  );

  mvm_completion u_completion (
    .clk                 (clk),
    .rst_n               (rst_leaf_n),
    .finish_valid        (finish_valid),
    .finish_seq          (finish_seq),
    .finish_epoch        (finish_epoch),
    .finish_mask         (finish_mask),
    .finish_value        (finish_value),
    .release_valid       (release_valid),
    .release_epoch       (release_epoch),
    .base_read           (base_read),
    .base_read_seq       (base_read_seq),
    .base_read_data      (base_read_data),
    .done_valid          (done_valid),
    .done_seq            (done_seq),
    .reorder_write       (reorder_write),
    .reorder_write_seq   (reorder_write_seq),
    .reorder_write_value (reorder_write_value)
  );

  mvm_result_return u_result_return (
    .clk               (clk),
    .rst_n             (rst_leaf_n),
    .scan_en           (scan_en),
    .tag_write         (stash_write),
    .tag_write_seq     (stash_write_seq),
    .tag_write_value   (stash_write_tag),
    .done_valid        (done_valid),
    .done_seq          (done_seq),
    .reorder_read      (reorder_read),
    .reorder_read_seq  (reorder_read_seq),
    .reorder_read_data (reorder_read_data),
    .seq_release       (seq_release),
    .result_credit     (res_credit_q),
    .send_valid        (send_valid),
    .send_data         (send_data)
  );

  mvm_insert_apply u_insert_apply (
    .clk               (clk),
    .rst_n             (rst_leaf_n),
    .scan_en           (scan_en),
    .insert_valid      (ins_valid_q),
    .insert_data       (ins_data_q),
    .insert_applied    (insert_applied),
    .head_write        (head_write),
    .head_write_index  (head_write_index),
    .head_write_entry  (head_write_entry),
    .head_read_owed    (head_read_owed),
    .version_valid     (version_valid),
    .version_slot      (version_slot),
    .version_word      (version_word),
    .version_accept    (version_accept),
    .version_lost      (version_lost),
    .walk_stall        (walk_stall),
    .epoch             (epoch),
    .walk_opened       (request_pop),
    .walk_closed       (release_valid),
    .walk_closed_epoch (release_epoch),
    .clear_done        (clear_done)
  );

  // ---------------------------------------------------------------- stashes
  mvm_regfile_64x64 u_base_stash (
    .clk           (clk),
    .read_enable   (base_read),
    .read_address  (base_read_seq),
    .read_data     (base_read_data),
    .write_enable  (stash_write),
    .write_address (stash_write_seq),
    .write_data    (stash_write_base)
  );

  mvm_regfile_64x64 u_reorder_stash (
    .clk           (clk),
    .read_enable   (reorder_read),
    .read_address  (reorder_read_seq),
    .read_data     (reorder_read_data),
    .write_enable  (reorder_write),
    .write_address (reorder_write_seq),
    .write_data    (reorder_write_value)
  );

  // ---------------------------------------------------------------- output registers
  logic req_credit_q;
  logic ins_credit_q;
  logic res_valid_q;
  logic ready_q;
  logic [RES_BEAT_BITS-1:0] res_data_q;

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      req_credit_q <= 1'b0;
      ins_credit_q <= 1'b0;
      res_valid_q  <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      req_credit_q <= request_pop;
      ins_credit_q <= insert_applied;
      res_valid_q  <= send_valid;
      ready_q      <= clear_done;
    end
  end

  always_ff @(posedge clk) begin
    res_data_q <= send_data;
  end

  assign req_credit = req_credit_q;
  assign ins_credit = ins_credit_q;
  assign res_valid  = res_valid_q;
  assign res_data   = res_data_q;
  assign ready      = ready_q;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
