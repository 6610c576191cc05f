// ============================================================================
// mvm_result_return.sv  In-order result read and credit-based return
// ============================================================================

module mvm_result_return
  import mvm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     tag_write,
  input  logic [SEQ_BITS-1:0]      tag_write_seq,
  input  logic [TAG_BITS-1:0]      tag_write_value,

  input  logic                     done_valid,
  input  logic [SEQ_BITS-1:0]      done_seq,

  output logic                     reorder_read,
  output logic [SEQ_BITS-1:0]      reorder_read_seq,
  input  logic [VALUE_BITS-1:0]    reorder_read_data,

  output logic                     seq_release,

  input  logic                     result_credit,
  output logic                     send_valid,
  output logic [RES_BEAT_BITS-1:0] send_data
);

  localparam int QUEUE_PTR_BITS   = 3;
  localparam int QUEUE_COUNT_BITS = 3;
  localparam int CREDIT_BITS      = 4;

  // ---------------------------------------------------------------- tags and done flags by sequence slot
  logic [TAG_BITS-1:0] tags [SEQ_SLOTS];
  logic [SEQ_SLOTS-1:0] done;
  logic [SEQ_BITS-1:0]  read_seq;

  always_ff @(posedge clk) begin
    if (tag_write) begin
      tags[tag_write_seq] <= tag_write_value;
    end
  end

  // ---------------------------------------------------------------- in-order read
  // A read is started only when the result queue has room for it, counting
  // the reads still in the stash pipeline.
  logic [QUEUE_COUNT_BITS-1:0] reserved;
  logic                        send;

  assign seq_release = done[read_seq] && reserved != QUEUE_COUNT_BITS'(RESULT_QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done     <= '0;
      read_seq <= '0;
      reserved <= '0;
    end else begin
      for (int s = 0; s < SEQ_SLOTS; s++) begin
        if (done_valid && done_seq == SEQ_BITS'(s)) begin
          done[s] <= 1'b1;
        end else if (seq_release && read_seq == SEQ_BITS'(s)) begin
          done[s] <= 1'b0;
        end
      end
      if (seq_release) begin
        read_seq <= read_seq + 1'b1;
      end
      reserved <= reserved + seq_release - send;
    end
  end

  // ---------------------------------------------------------------- reorder stash read
  logic                stage_valid [1:3];
  logic [TAG_BITS-1:0] stage_tag   [1:3];
  logic [VALUE_BITS-1:0] value_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[1] <= 1'b0;
      stage_valid[2] <= 1'b0;
      stage_valid[3] <= 1'b0;
    end else begin
      stage_valid[1] <= seq_release;
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    reorder_read_seq <= read_seq;
    stage_tag[1]     <= tags[read_seq];
    stage_tag[2]     <= stage_tag[1];
    stage_tag[3]     <= stage_tag[2];
    value_q          <= reorder_read_data;
  end

  assign reorder_read = stage_valid[1];

  // ---------------------------------------------------------------- result queue
  logic [RES_BEAT_BITS-1:0]    queue_beat [RESULT_QUEUE_DEPTH];
  logic [QUEUE_PTR_BITS-1:0]   queue_write_ptr;
  logic [QUEUE_PTR_BITS-1:0]   queue_read_ptr;
  logic [QUEUE_COUNT_BITS-1:0] queue_count;

  function automatic logic [QUEUE_PTR_BITS-1:0] queue_next(input logic [QUEUE_PTR_BITS-1:0] pointer);
    return pointer == QUEUE_PTR_BITS'(RESULT_QUEUE_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  for (genvar k = 0; k < RESULT_QUEUE_DEPTH; k++) begin : g_queue
    logic                     entry_clk;
    logic [RES_BEAT_BITS-1:0] beat_q;

    mvm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (stage_valid[3] && queue_write_ptr == QUEUE_PTR_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_q <= {stage_tag[3], value_q};
    end

    assign queue_beat[k] = beat_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
    end else begin
      if (stage_valid[3]) begin
        queue_write_ptr <= queue_next(queue_write_ptr);
      end
      if (send) begin
        queue_read_ptr <= queue_next(queue_read_ptr);
      end
      queue_count <= queue_count + stage_valid[3] - send;
    end
  end

  // ---------------------------------------------------------------- credits toward the top
  // A credit arriving in this cycle can be spent at once.
  logic [CREDIT_BITS-1:0] credits;

  assign send       = queue_count != '0 && (credits != '0 || result_credit);
  assign send_valid = send;
  assign send_data  = queue_beat[queue_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(RES_FIFO_DEPTH);
    end else begin
      credits <= credits + result_credit - send;
    end
  end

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

  credit_range : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) credits <= CREDIT_BITS'(RES_FIFO_DEPTH));
  done_once    : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) !done_valid || !done[done_seq]);
`endif

endmodule
