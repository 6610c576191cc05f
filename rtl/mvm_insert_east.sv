// ============================================================================
// mvm_insert_east.sv  Insert stream skid buffer, credits and barrier
// ============================================================================

module mvm_insert_east
  import mvm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_port_n,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      ins_valid,
  output logic                      ins_ready,
  // Bits [7:5] are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [INS_BEAT_BITS-1:0]  ins_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                      partitions_ready,
  output logic [LANES-1:0]          part_valid,
  output logic [PART_INS_BITS-1:0]  part_data,
  input  logic [LANES-1:0]          part_credit
);

  // Counts 0 to INS_QUEUE_DEPTH
  localparam int CREDIT_BITS = 4;

  // Kept beat: payload [159:8], partition [4:2] and kind [1:0]
  localparam int KEEP_BITS   = INS_BEAT_BITS - 3;

  logic [KEEP_BITS-1:0]    beat_in;
  logic                    take;
  logic                    barrier_in;
  logic                    store_in;
  logic                    main_valid;
  logic [KEEP_BITS-1:0]    main_data;
  logic                    skid_valid;
  logic [KEEP_BITS-1:0]    skid_data;
  logic [2:0]              main_partition;
  logic                    has_credit;
  logic                    send;
  logic                    main_free;
  logic                    main_from_skid;
  logic                    main_from_pins;
  logic                    skid_load;
  logic                    main_valid_next;
  logic                    skid_valid_next;
  logic                    main_clk;
  logic                    skid_clk;
  logic [CREDIT_BITS-1:0]  credit_count [LANES];
  logic [LANES-1:0]        credit_full;
  logic                    barrier_pending;
  logic                    barrier_done;
  logic                    barrier_pending_next;
  logic                    ready_seen;

  // ---------------------------------------------------------------- pin side
  assign beat_in    = {ins_data[INS_BEAT_BITS-1:8], ins_data[4:0]};
  assign take       = ins_valid & ins_ready;
  assign barrier_in = take & (ins_data[1:0] == KIND_BARRIER);
  assign store_in   = take & ~barrier_in;

  // ---------------------------------------------------------------- skid buffer
  assign main_partition = main_data[4:2];
  assign has_credit     = credit_count[main_partition] != '0;
  assign send           = main_valid & has_credit;
  assign main_free      = ~main_valid | send;
  assign main_from_skid = main_free & skid_valid;
  assign main_from_pins = main_free & ~skid_valid & store_in;
  assign skid_load      = store_in & ~main_from_pins;

  assign main_valid_next = (main_valid & ~send) | skid_valid | store_in;
  assign skid_valid_next = skid_load | (skid_valid & ~main_from_skid);

  mvm_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_from_skid | main_from_pins),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : beat_in;
  end

  mvm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // ---------------------------------------------------------------- check arming
  // The checks are off from power-up, and from scan shift, until the next
  // reset, since the state in between is arbitrary. The flag has no load
  // in the netlist.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en)
      checks_armed <= 1'b0;
    else if (!rst_n)
      checks_armed <= 1'b1;
  end

  // ---------------------------------------------------------------- partition select
  for (genvar p = 0; p < LANES; p++) begin : g_partition
    assign part_valid[p]  = send & (main_partition == 3'(p));
    assign credit_full[p] = credit_count[p] == CREDIT_BITS'(INS_QUEUE_DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n)
        credit_count[p] <= CREDIT_BITS'(INS_QUEUE_DEPTH);
      else
        credit_count[p] <= credit_count[p] - CREDIT_BITS'(part_valid[p]) + CREDIT_BITS'(part_credit[p]);
    end

    credit_in_range : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) credit_count[p] <= CREDIT_BITS'(INS_QUEUE_DEPTH));
  end

  assign part_data = {main_data[KEEP_BITS-1:5], main_data[1:0]};

  // ---------------------------------------------------------------- barrier
  // A barrier is never stored. It holds ins_ready low until the buffer has
  // drained and every partition has returned all of its credits, which it
  // does only for applied inserts.
  assign barrier_done         = barrier_pending & ~main_valid & ~skid_valid & (&credit_full);
  assign barrier_pending_next = barrier_in | (barrier_pending & ~barrier_done);

  always_ff @(posedge clk) begin
    if (!rst_n)
      barrier_pending <= 1'b0;
    else
      barrier_pending <= barrier_pending_next;
  end

  // ---------------------------------------------------------------- ready
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_seen <= 1'b0;
    else
      ready_seen <= partitions_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n)
      ins_ready <= 1'b0;
    else
      ins_ready <= ready_seen & ~skid_valid_next & ~barrier_pending_next;
  end

  // ---------------------------------------------------------------- checks
  no_take_in_reset : assert property (@(posedge clk) disable iff (!checks_armed) rst_n || !take);
  no_skid_overrun  : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) !store_in || !skid_valid);

endmodule
