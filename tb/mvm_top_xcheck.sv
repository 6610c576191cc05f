// ============================================================================
// mvm_top_xcheck.sv  Four-state reset test of mvm_top outputs
// ============================================================================

`timescale 1ns/1ps

module mvm_top_xcheck;

  import mvm_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real FAB_PERIOD_NS  = 1.000;
  localparam int  RESET_CYCLES   = 4;
  localparam int  READY_EDGE     = 300;
  localparam int  REQUESTS       = 24;
  localparam int  INSERTS        = 4 * LANES;
  localparam int  DRAIN_LIMIT    = 3000;
  localparam int  ERROR_LIMIT    = 20;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                            clk_core     = 1'b0;
  logic                            rst_core_n   = 1'b1;
  logic                            clk_fab      = 1'b0;
  logic                            rst_fab_n    = 1'b1;
  logic [LANES-1:0]                req_tvalid   = '0;
  logic [LANES-1:0]                req_tready;
  logic [LANES*REQ_BEAT_BITS-1:0]  req_tdata    = '0;
  logic [LANES-1:0]                req_tuser    = '0;
  logic [LANES-1:0]                res_tvalid;
  logic [LANES-1:0]                res_tready   = '0;
  logic [LANES*RES_BEAT_BITS-1:0]  res_tdata;
  logic                            ins_valid    = 1'b0;
  logic                            ins_ready;
  logic [INS_BEAT_BITS-1:0]        ins_data     = '0;
  logic [FAB_BITS-1:0]             fab_in_data  = '0;
  logic [FAB_BITS-1:0]             fab_out_data;
  logic                            scan_en      = 1'b0;
  logic                            test_mode    = 1'b0;
  logic [69:0]                     scan_in      = '0;
  logic [69:0]                     scan_out;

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
  // Clocks
  // ==========================================================================

  // The clk_fab phase is offset so that the two clocks' edges drift apart
  realtime core_edge_ns = 0.0;
  realtime fab_edge_ns  = 0.0;
  longint  core_edges   = 0;
  longint  fab_edges    = 0;

  always begin
    #0.556 clk_core = 1'b1;
    #0.555 clk_core = 1'b0;
  end

  initial begin
    #0.3;
    forever begin
      #0.5 clk_fab = 1'b1;
      #0.5 clk_fab = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    core_edge_ns = $realtime;
    core_edges++;
  end

  always @(posedge clk_fab) begin
    fab_edge_ns = $realtime;
    fab_edges++;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int     errors          = 0;
  int     control_samples = 0;
  int     fab_samples     = 0;
  int     results         = 0;
  longint core_fall_edge  = -1;
  longint core_rise_edge  = -1;
  longint core_low_until  = -1;
  longint fab_fall_edge   = -1;
  longint fab_low_until   = -1;
  bit     core_watch      = 1'b0;
  bit     fab_watch       = 1'b0;
  string  phase           = "power-up";

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %s, core edge %0d: %s", phase, core_edges, text);
  endfunction

  // Control outputs are sampled mid-cycle, from edge 5 after the first core
  // reset falls and for the rest of the run. They must also be low from
  // edge 5 after each fall until edge 9 after the release.
  always @(negedge clk_core) begin
    if (core_fall_edge >= 0 && core_edges - core_fall_edge >= 5)
      core_watch = 1'b1;
    if (core_watch) begin
      control_samples++;
      if ($isunknown(req_tready))
        fail($sformatf("req_tready is %b", req_tready));
      if ($isunknown(res_tvalid))
        fail($sformatf("res_tvalid is %b", res_tvalid));
      if ($isunknown(ins_ready))
        fail($sformatf("ins_ready is %b", ins_ready));
      if (scan_out !== '0)
        fail($sformatf("scan_out is %h with scan_en 0", scan_out));
      if (core_edges - core_fall_edge >= 5 && core_edges < core_low_until &&
          (req_tready !== '0 || res_tvalid !== '0 || ins_ready !== 1'b0))
        fail($sformatf("req_tready %b, res_tvalid %b, ins_ready %b in reset", req_tready, res_tvalid,
                       ins_ready));
    end
  end

  // fab_out_data is known from edge 4 after the first fabric reset falls, and
  // 0 from edge 4 after each fall until the second capture after the release
  always @(negedge clk_fab) begin
    if (fab_fall_edge >= 0 && fab_edges - fab_fall_edge >= 4)
      fab_watch = 1'b1;
    if (fab_watch) begin
      fab_samples++;
      if ($isunknown(fab_out_data))
        fail("fab_out_data has unknown bits");
      if (fab_edges - fab_fall_edge >= 4 && fab_edges < fab_low_until && fab_out_data !== '0)
        fail("fab_out_data is not 0 in reset");
    end
  end

  // Transfers are taken at the clock edge, before the outputs update
  logic [LANES-1:0] req_taken;
  logic             ins_taken;

  always @(posedge clk_core) begin
    req_taken = req_tvalid & req_tready;
    ins_taken = ins_valid & ins_ready;
    for (int k = 0; k < LANES; k++) begin
      if (res_tvalid[k] === 1'b1 && res_tready[k]) begin
        results++;
        if ($isunknown(res_tdata[k*RES_BEAT_BITS +: RES_BEAT_BITS]))
          fail($sformatf("result beat on lane %0d has unknown bits", k));
      end
    end
  end

  // ==========================================================================
  // Reset pins
  // ==========================================================================

  // A pin changes at least 150 ps after and 250 ps before an edge of each
  // clock named, inside the specification's 100 ps and 200 ps.
  function automatic bit clear_of_edges(bit core, bit fab);
    realtime now;
    now = $realtime;
    if (core && (now - core_edge_ns < 0.15 || core_edge_ns + CORE_PERIOD_NS - now < 0.25))
      return 1'b0;
    if (fab && (now - fab_edge_ns < 0.15 || fab_edge_ns + FAB_PERIOD_NS - now < 0.25))
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_clear(bit core, bit fab);
    #0.01;
    while (!clear_of_edges(core, fab))
      #0.01;
  endtask

  // Held for the specification's minimum, then released at the next instant
  // clear of both clocks' edges
  task automatic pulse_resets(bit core, bit fab);
    realtime fall_ns;
    string   pins;
    wait_clear(core, fab);
    fall_ns = $realtime;
    if (core) begin
      rst_core_n     = 1'b0;
      core_fall_edge = core_edges;
      core_low_until = 64'h7fff_ffff_ffff_ffff;
    end
    if (fab) begin
      rst_fab_n     = 1'b0;
      fab_fall_edge = fab_edges;
      fab_low_until = 64'h7fff_ffff_ffff_ffff;
    end
    #(RESET_CYCLES * (core ? CORE_PERIOD_NS : FAB_PERIOD_NS));
    wait_clear(core, fab);
    pins = core && fab ? "rst_core_n and rst_fab_n" : core ? "rst_core_n" : "rst_fab_n";
    $display("reset: %0s low for %.3f ns", pins, $realtime - fall_ns);
    if (core) begin
      rst_core_n     = 1'b1;
      core_rise_edge = core_edges;
      core_low_until = core_edges + 9;
    end
    if (fab) begin
      rst_fab_n     = 1'b1;
      fab_low_until = fab_edges + 8;
    end
  endtask

  task automatic wait_ready();
    while (core_edges < core_low_until)
      @(posedge clk_core);
    while (!(req_tready === '1 && ins_ready === 1'b1)) begin
      @(posedge clk_core);
      if (core_edges - core_rise_edge > READY_EDGE) begin
        fail($sformatf("req_tready %b, ins_ready %b at edge %0d after rst_core_n rose", req_tready,
                       ins_ready, READY_EDGE));
        finish();
      end
    end
    $display("ready: edge %0d after rst_core_n rose", core_edges - core_rise_edge);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Each lane starts with a configuration beat, then requests alternate
  // between the row that the inserts write and rows that miss.
  int lane_sent    [LANES];
  int lane_total   [LANES];
  int insert_sent  = 0;
  int insert_total = 0;
  int requests     = 0;
  int batch        = 0;

  function automatic logic [31:0] row_of(int lane);
    return 32'h0101_0100 + 32'(lane);
  endfunction

  function automatic logic [REQ_BEAT_BITS-1:0] lane_beat(int lane, int index);
    logic [REQ_BEAT_BITS-1:0] beat;
    beat = '0;
    if (index == 0) begin
      beat[39:0]  = 40'd200 + 40'(batch);
      beat[41:40] = (lane % 4 == 3) ? STATUS_BASE_ONLY : STATUS_SNAPSHOT;
    end else begin
      beat[31:0]   = index % 2 ? row_of(lane) : row_of(lane) + 32'(index << 8);
      beat[95:32]  = {32'(lane), 32'(index)};
      beat[103:96] = 8'(index);
    end
    return beat;
  endfunction

  // Per partition: a version at slot 4p+1 and one older at slot 4p+2, then
  // the head of the lane's row, then a fence
  function automatic logic [INS_BEAT_BITS-1:0] insert_beat(int index);
    logic [INS_BEAT_BITS-1:0] beat;
    logic [31:0]              row_id;
    int                       part;
    part = index / 4;
    beat = '0;
    beat[4:2] = 3'(part);
    case (index % 4)
      0: begin
        beat[1:0]   = KIND_VERSION;
        beat[17:8]  = 10'(4 * part + 2);
        beat[71:32] = 40'd100;
        beat[79:72] = 8'h0f;
        beat[143:80] = {32'hcafe_0000, 32'(part)};
      end
      1: begin
        beat[1:0]   = KIND_VERSION;
        beat[17:8]  = 10'(4 * part + 1);
        beat[27:18] = 10'(4 * part + 2);
        beat[28]    = 1'b1;
        beat[71:32] = 40'd300;
        beat[79:72] = 8'hf0;
        beat[143:80] = {32'hbeef_0000, 32'(part)};
      end
      2: begin
        row_id      = row_of(part);
        beat[1:0]   = KIND_HEAD;
        beat[15:8]  = row_id[31:24] ^ row_id[23:16] ^ row_id[15:8] ^ row_id[7:0];
        beat[25:16] = 10'(4 * part + 1);
        beat[26]    = 1'b1;
        beat[63:32] = row_id;
      end
      default:
        beat[1:0] = KIND_FENCE;
    endcase
    return beat;
  endfunction

  task automatic start_batch();
    batch++;
    for (int k = 0; k < LANES; k++) begin
      lane_sent[k]  = 0;
      lane_total[k] = 1 + REQUESTS;
    end
    insert_sent  = 0;
    insert_total = INSERTS;
    requests     = LANES * REQUESTS;
  endtask

  task automatic stop_traffic();
    for (int k = 0; k < LANES; k++)
      lane_total[k] = lane_sent[k];
    insert_total = insert_sent;
    req_tvalid   = '0;
    ins_valid    = 1'b0;
  endtask

  // One step a quarter period after each core edge: count the transfers of
  // that edge, then drive the next beats and a fixed res_tready pattern.
  always @(posedge clk_core) begin
    #(CORE_PERIOD_NS / 4.0);
    for (int k = 0; k < LANES; k++) begin
      if (req_tvalid[k] && req_taken[k])
        lane_sent[k]++;
      req_tvalid[k] = lane_sent[k] < lane_total[k];
      req_tuser[k]  = lane_sent[k] == 0;
      req_tdata[k*REQ_BEAT_BITS +: REQ_BEAT_BITS] = lane_beat(k, lane_sent[k]);
      res_tready[k] = ((core_edges + k) % 5) != 0;
    end
    if (ins_valid && ins_taken)
      insert_sent++;
    ins_valid = insert_sent < insert_total;
    ins_data  = insert_beat(insert_sent);
    fab_in_data = {17{32'(core_edges) ^ 32'h5a5a_0f0f}};
  end

  task automatic drain();
    int waited;
    waited = 0;
    while (results < requests || insert_sent < insert_total) begin
      @(posedge clk_core);
      waited++;
      if (waited == DRAIN_LIMIT) begin
        fail($sformatf("%0d of %0d results and %0d of %0d inserts after %0d cycles", results, requests,
                       insert_sent, insert_total, DRAIN_LIMIT));
        finish();
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish();
    $display("SUMMARY %0d control samples, %0d fab samples, %0d results, %0d errors", control_samples,
             fab_samples, results, errors);
    if (errors == 0 && control_samples > 0 && fab_samples > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  endtask

  initial begin
    for (int k = 0; k < LANES; k++) begin
      lane_sent[k]  = 0;
      lane_total[k] = 0;
    end

    // Every register starts unknown, with both clocks running
    repeat (3) @(posedge clk_core);
    phase = "both resets from an unknown state";
    pulse_resets(1'b1, 1'b1);
    wait_ready();

    phase = "traffic";
    start_batch();
    drain();

    // Core reset alone in mid-traffic, then fabric reset alone
    phase = "core reset in traffic";
    results = 0;
    start_batch();
    repeat (40) @(posedge clk_core);
    stop_traffic();
    pulse_resets(1'b1, 1'b0);
    wait_ready();
    phase = "traffic after core reset";
    results = 0;
    start_batch();
    repeat (30) @(posedge clk_core);
    phase = "fabric reset in traffic";
    pulse_resets(1'b0, 1'b1);
    drain();

    repeat (20) @(posedge clk_core);
    finish();
  end

endmodule
