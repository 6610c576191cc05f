// ============================================================================
// mvm_top.sv  Kumasi-MVM top level
// ============================================================================

module mvm_top
  import mvm_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_core_n,
  input  logic                              clk_fab,
  input  logic                              rst_fab_n,

  input  logic [LANES-1:0]                  req_tvalid,
  output logic [LANES-1:0]                  req_tready,
  input  logic [LANES*REQ_BEAT_BITS-1:0]    req_tdata,
  input  logic [LANES-1:0]                  req_tuser,

  output logic [LANES-1:0]                  res_tvalid,
  input  logic [LANES-1:0]                  res_tready,
  output logic [LANES*RES_BEAT_BITS-1:0]    res_tdata,

  input  logic                              ins_valid,
  output logic                              ins_ready,
  input  logic [INS_BEAT_BITS-1:0]          ins_data,

  input  logic [FAB_BITS-1:0]               fab_in_data,
  output logic [FAB_BITS-1:0]               fab_out_data,

  input  logic                              scan_en,
  input  logic                              test_mode,
  // scan_in[69:64] feed the top's own chains, which are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [69:0]                       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [69:0]                       scan_out
);

  localparam int FAB_GROUPS = 8;

  // ---------------------------------------------------------------- core reset tree
  // Synchronizer and two resampling registers, then tree stages T1, T2 and
  // T3 in branches for each lane, each partition side and the east strip.
  // T2 resets the port registers one edge ahead of the T3 logic behind
  // them. A partition takes its side's T1 and adds its own T2 and T3.
  // Synthesis merges identical registers, so every copy is a scalar of its
  // own (names ending in _t1_n, _t2_n, _t3_n) that the flow marks keep.
  logic              core_sync_n;
  logic              core_resample_1_n;
  logic              core_resample_2_n;
  logic              east_t1_n;
  logic              east_t2_n;
  logic              east_t3_n;

  mvm_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_n)
  );

  always_ff @(posedge clk_core) begin
    core_resample_1_n <= core_sync_n;
    core_resample_2_n <= core_resample_1_n;
  end

  always_ff @(posedge clk_core) begin
    east_t1_n <= core_resample_2_n;
    east_t2_n <= east_t1_n;
    east_t3_n <= east_t2_n;
  end

  // ---------------------------------------------------------------- fab reset tree
  logic                   fab_sync_n;
  logic                   fab_resample_1_n;
  logic                   fab_resample_2_n;
  logic [FAB_GROUPS-1:0]  fab_group_rst_n;

  mvm_reset_sync u_fab_reset_sync (
    .clk        (clk_fab),
    .rst_n      (rst_fab_n),
    .test_mode  (test_mode),
    .rst_sync_n (fab_sync_n)
  );

  always_ff @(posedge clk_fab) begin
    fab_resample_1_n <= fab_sync_n;
    fab_resample_2_n <= fab_resample_1_n;
  end

  for (genvar g = 0; g < FAB_GROUPS; g++) begin : g_fab_reset
    logic fab_t1_n;

    always_ff @(posedge clk_fab) begin
      fab_t1_n <= fab_resample_2_n;
    end

    assign fab_group_rst_n[g] = fab_t1_n;
  end

  // ---------------------------------------------------------------- pass-through
  mvm_fab_pass #(
    .GROUPS (FAB_GROUPS)
  ) u_fab_pass (
    .clk      (clk_fab),
    .rst_n    (fab_group_rst_n),
    .in_data  (fab_in_data),
    .out_data (fab_out_data)
  );

  // ---------------------------------------------------------------- partition ready
  logic [LANES-1:0]  side_ready;
  logic              partitions_ready;

  assign partitions_ready = &side_ready;

  // ---------------------------------------------------------------- west strip
  logic                      lane_part_valid [LANES];
  logic [PART_REQ_BITS-1:0]  lane_part_data  [LANES];
  logic [LANES-1:0]          side_req_credit;
  logic [LANES-1:0]          side_res_valid;
  logic [RES_BEAT_BITS-1:0]  side_res_data   [LANES];
  logic [LANES-1:0]          fifo_res_credit;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic lane_t1_n;
    logic lane_t2_n;
    logic lane_t3_n;
    logic result_t3_n;

    always_ff @(posedge clk_core) begin
      lane_t1_n   <= core_resample_2_n;
      lane_t2_n   <= lane_t1_n;
      lane_t3_n   <= lane_t2_n;
      result_t3_n <= lane_t2_n;
    end

    mvm_lane_stage u_lane_stage (
      .clk              (clk_core),
      .rst_port_n       (lane_t2_n),
      .rst_n            (lane_t3_n),
      .scan_en          (scan_en),
      .req_tvalid       (req_tvalid[k]),
      .req_tready       (req_tready[k]),
      .req_tdata        (req_tdata[k*REQ_BEAT_BITS +: REQ_BEAT_BITS]),
      .req_tuser        (req_tuser[k]),
      .partitions_ready (partitions_ready),
      .part_valid       (lane_part_valid[k]),
      .part_data        (lane_part_data[k]),
      .part_credit      (side_req_credit[k])
    );

    mvm_result_fifo u_result_fifo (
      .clk        (clk_core),
      .rst_port_n (lane_t2_n),
      .rst_n      (result_t3_n),
      .scan_en    (scan_en),
      .in_valid   (side_res_valid[k]),
      .in_data    (side_res_data[k]),
      .in_credit  (fifo_res_credit[k]),
      .res_tvalid (res_tvalid[k]),
      .res_tready (res_tready[k]),
      .res_tdata  (res_tdata[k*RES_BEAT_BITS +: RES_BEAT_BITS])
    );
  end

  // ---------------------------------------------------------------- east strip
  logic [LANES-1:0]          east_part_valid;
  logic [PART_INS_BITS-1:0]  east_part_data;
  logic [LANES-1:0]          side_ins_credit;

  mvm_insert_east u_insert_east (
    .clk              (clk_core),
    .rst_port_n       (east_t2_n),
    .rst_n            (east_t3_n),
    .scan_en          (scan_en),
    .ins_valid        (ins_valid),
    .ins_ready        (ins_ready),
    .ins_data         (ins_data),
    .partitions_ready (partitions_ready),
    .part_valid       (east_part_valid),
    .part_data        (east_part_data),
    .part_credit      (side_ins_credit)
  );

  // ---------------------------------------------------------------- partition-side registers
  // Every signal to and from a partition is registered again next to its
  // pins, so the spine routes run register to register.
  logic [LANES-1:0]          side_req_valid;
  logic [PART_REQ_BITS-1:0]  side_req_data [LANES];
  logic [LANES-1:0]          side_ins_valid;
  logic [PART_INS_BITS-1:0]  side_ins_data [LANES];
  logic [LANES-1:0]          side_res_credit;
  logic [LANES-1:0]          part_req_credit;
  logic [LANES-1:0]          part_res_valid;
  logic [RES_BEAT_BITS-1:0]  part_res_data [LANES];
  logic [LANES-1:0]          part_ins_credit;
  logic [LANES-1:0]          part_ready;
  logic [7:0]                part_scan_out [LANES];
  logic [LANES-1:0]          partition_rst_n;

  for (genvar k = 0; k < LANES; k++) begin : g_side
    logic                      side_t1_n;
    logic                      side_t2_n;
    logic                      side_t3_n;
    logic                      req_clk;
    logic                      ins_clk;
    logic                      res_clk;
    logic [PART_REQ_BITS-1:0]  req_data;
    logic [PART_INS_BITS-1:0]  ins_data_held;
    logic [RES_BEAT_BITS-1:0]  res_data;

    always_ff @(posedge clk_core) begin
      side_t1_n <= core_resample_2_n;
      side_t2_n <= side_t1_n;
      side_t3_n <= side_t2_n;
    end

    assign partition_rst_n[k] = side_t1_n;

    always_ff @(posedge clk_core) begin
      if (!side_t3_n) begin
        side_req_valid[k]  <= 1'b0;
        side_ins_valid[k]  <= 1'b0;
        side_res_valid[k]  <= 1'b0;
        side_req_credit[k] <= 1'b0;
        side_ins_credit[k] <= 1'b0;
        side_res_credit[k] <= 1'b0;
        side_ready[k]      <= 1'b0;
      end else begin
        side_req_valid[k]  <= lane_part_valid[k];
        side_ins_valid[k]  <= east_part_valid[k];
        side_res_valid[k]  <= part_res_valid[k];
        side_req_credit[k] <= part_req_credit[k];
        side_ins_credit[k] <= part_ins_credit[k];
        side_res_credit[k] <= fifo_res_credit[k];
        side_ready[k]      <= part_ready[k];
      end
    end

    mvm_clock_gate u_req_gate (
      .clk         (clk_core),
      .enable      (lane_part_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (req_clk)
    );

    always_ff @(posedge req_clk) begin
      req_data <= lane_part_data[k];
    end

    mvm_clock_gate u_ins_gate (
      .clk         (clk_core),
      .enable      (east_part_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (ins_clk)
    );

    always_ff @(posedge ins_clk) begin
      ins_data_held <= east_part_data;
    end

    mvm_clock_gate u_res_gate (
      .clk         (clk_core),
      .enable      (part_res_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (res_clk)
    );

    always_ff @(posedge res_clk) begin
      res_data <= part_res_data[k];
    end

    assign side_req_data[k] = req_data;
    assign side_ins_data[k] = ins_data_held;
    assign side_res_data[k] = res_data;

    // Scan outputs are held low unless scan_en is 1, so that the chains' last
    // functional registers never drive the pins in functional mode.
    assign scan_out[8*k +: 8] = part_scan_out[k] & {8{scan_en}};
  end

  // ---------------------------------------------------------------- top scan chains
  // The top's own chains are stitched after placement
  assign scan_out[69:64] = '0;

  // ---------------------------------------------------------------- partitions
  // North row P0 to P3, south row P4 to P7, west to east

  mvm_partition u_partition_0 (
    .clk        (clk_core),
    .rst_n      (partition_rst_n[0]),
    .req_valid  (side_req_valid[0]),
    .req_data   (side_req_data[0]),
    .req_credit (part_req_credit[0]),
    .res_valid  (part_res_valid[0]),
    .res_data   (part_res_data[0]),
    .res_credit (side_res_credit[0]),
    .ins_valid  (side_ins_valid[0]),
    .ins_data   (side_ins_data[0]),
    .ins_credit (part_ins_credit[0]),
    .ready      (part_ready[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (part_scan_out[0])
  );

  mvm_partition u_partition_1 (
    .clk        (clk_core),
    .rst_n      (partition_rst_n[1]),
    .req_valid  (side_req_valid[1]),
    .req_data   (side_req_data[1]),
    .req_credit (part_req_credit[1]),
    .res_valid  (part_res_valid[1]),
    .res_data   (part_res_data[1]),
    .res_credit (side_res_credit[1]),
    .ins_valid  (side_ins_valid[1]),
    .ins_data   (side_ins_data[1]),
    .ins_credit (part_ins_credit[1]),
    .ready      (part_ready[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (part_scan_out[1])
  );

  mvm_partition u_partition_2 (
    .clk        (clk_core),
    .rst_n      (partition_rst_n[2]),
    .req_valid  (side_req_valid[2]),
    .req_data   (side_req_data[2]),
    .req_credit (part_req_credit[2]),
    .res_valid  (part_res_valid[2]),
    .res_data   (part_res_data[2]),
    .res_credit (side_res_credit[2]),
    .ins_valid  (side_ins_valid[2]),
    .ins_data   (side_ins_data[2]),
    .ins_credit (part_ins_credit[2]),
    .ready      (part_ready[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (part_scan_out[2])
  );

  mvm_partition u_partition_3 (
    .clk        (clk_core),
    .rst_n      (partition_rst_n[3]),
    .req_valid  (side_req_valid[3]),
    .req_data   (side_req_data[3]),
    .req_credit (part_req_credit[3]),
    .res_valid  (part_res_valid[3]),
    .res_data   (part_res_data[3]),
    .res_credit (side_res_credit[3]),
    .ins_valid  (side_ins_valid[3]),
    .ins_data   (side_ins_data[3]),
    .ins_credit (part_ins_credit[3]),
    .ready      (part_ready[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (part_scan_out[3])
  );

  mvm_partition u_partition_4 (
    .clk        (clk_core),
    .rst_n      (partition_rst_n[4]),
    .req_valid  (side_req_valid[4]),
    .req_data   (side_req_data[4]),
    .req_credit (part_req_credit[4]),
    .res_valid  (part_res_valid[4]),
    .res_data   (part_res_data[4]),
    .res_credit (side_res_credit[4]),
    .ins_valid  (side_ins_valid[4]),
    .ins_data   (side_ins_data[4]),
    .ins_credit (part_ins_credit[4]),
    .ready      (part_ready[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[39:32]),
    .scan_out   (part_scan_out[4])
  );

  mvm_partition u_partition_5 (
    .clk        (clk_core),
    .rst_n      (partition_rst_n[5]),
    .req_valid  (side_req_valid[5]),
    .req_data   (side_req_data[5]),
    .req_credit (part_req_credit[5]),
    .res_valid  (part_res_valid[5]),
    .res_data   (part_res_data[5]),
    .res_credit (side_res_credit[5]),
    .ins_valid  (side_ins_valid[5]),
    .ins_data   (side_ins_data[5]),
    .ins_credit (part_ins_credit[5]),
    .ready      (part_ready[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[47:40]),
    .scan_out   (part_scan_out[5])
  );

  mvm_partition u_partition_6 (
    .clk        (clk_core),
    .rst_n      (partition_rst_n[6]),
    .req_valid  (side_req_valid[6]),
    .req_data   (side_req_data[6]),
    .req_credit (part_req_credit[6]),
    .res_valid  (part_res_valid[6]),
    .res_data   (part_res_data[6]),
    .res_credit (side_res_credit[6]),
    .ins_valid  (side_ins_valid[6]),
    .ins_data   (side_ins_data[6]),
    .ins_credit (part_ins_credit[6]),
    .ready      (part_ready[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[55:48]),
    .scan_out   (part_scan_out[6])
  );

  mvm_partition u_partition_7 (
    .clk        (clk_core),
    .rst_n      (partition_rst_n[7]),
    .req_valid  (side_req_valid[7]),
    .req_data   (side_req_data[7]),
    .req_credit (part_req_credit[7]),
    .res_valid  (part_res_valid[7]),
    .res_data   (part_res_data[7]),
    .res_credit (side_res_credit[7]),
    .ins_valid  (side_ins_valid[7]),
    .ins_data   (side_ins_data[7]),
    .ins_credit (part_ins_credit[7]),
    .ready      (part_ready[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[63:56]),
    .scan_out   (part_scan_out[7])
  );

endmodule
