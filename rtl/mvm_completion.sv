// ============================================================================
// mvm_completion.sv  Base read, byte merge and reorder write
// ============================================================================

module mvm_completion
  import mvm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  finish_valid,
  input  logic [SEQ_BITS-1:0]   finish_seq,
  input  logic                  finish_epoch,
  input  logic [MASK_BITS-1:0]  finish_mask,
  input  logic [VALUE_BITS-1:0] finish_value,

  output logic                  release_valid,
  output logic                  release_epoch,

  output logic                  base_read,
  output logic [SEQ_BITS-1:0]   base_read_seq,
  input  logic [VALUE_BITS-1:0] base_read_data,

  output logic                  done_valid,
  output logic [SEQ_BITS-1:0]   done_seq,

  output logic                  reorder_write,
  output logic [SEQ_BITS-1:0]   reorder_write_seq,
  output logic [VALUE_BITS-1:0] reorder_write_value
);

  // ---------------------------------------------------------------- pipeline
  // Stage 1 addresses the base stash, stage 2 covers its read and stage 3
  // holds its data beside the macro.
  logic                  stage_valid [1:3];
  logic [SEQ_BITS-1:0]   stage_seq   [1:3];
  logic [MASK_BITS-1:0]  stage_mask  [1:3];
  logic [VALUE_BITS-1:0] stage_value [1:3];
  logic                  stage_epoch;
  logic [VALUE_BITS-1:0] base_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[1] <= 1'b0;
      stage_valid[2] <= 1'b0;
      stage_valid[3] <= 1'b0;
    end else begin
      stage_valid[1] <= finish_valid;
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    stage_seq[1]   <= finish_seq;
    stage_seq[2]   <= stage_seq[1];
    stage_seq[3]   <= stage_seq[2];
    stage_mask[1]  <= finish_mask;
    stage_mask[2]  <= stage_mask[1];
    stage_mask[3]  <= stage_mask[2];
    stage_value[1] <= finish_value;
    stage_value[2] <= stage_value[1];
    stage_value[3] <= stage_value[2];
    stage_epoch    <= finish_epoch;
    base_q         <= base_read_data;
  end

  assign release_valid = stage_valid[1];
  assign release_epoch = stage_epoch;
  assign base_read     = stage_valid[1];
  assign base_read_seq = stage_seq[1];

  // ---------------------------------------------------------------- byte merge
  logic [VALUE_BITS-1:0] merged;

  always_comb begin
    for (int k = 0; k < MASK_BITS; k++) begin
      merged[8*k +: 8] = stage_mask[3][k] ? stage_value[3][8*k +: 8] : base_q[8*k +: 8];
    end
  end

  // The result return sees the entry as done one edge before the write
  // reaches the reorder stash. Its read takes two more edges, so it always
  // follows the write.
  assign done_valid = stage_valid[3];
  assign done_seq   = stage_seq[3];

  // ---------------------------------------------------------------- reorder stash write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reorder_write <= 1'b0;
    end else begin
      reorder_write <= stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    reorder_write_seq   <= stage_seq[3];
    reorder_write_value <= merged;
  end

endmodule
