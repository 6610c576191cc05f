// ============================================================================
// mvm_lane_stage.sv  Request lane pin stage and configuration decode
// ============================================================================

module mvm_lane_stage
  import mvm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_port_n,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      req_tvalid,
  output logic                      req_tready,
  input  logic [REQ_BEAT_BITS-1:0]  req_tdata,
  input  logic                      req_tuser,

  input  logic                      partitions_ready,
  output logic                      part_valid,
  output logic [PART_REQ_BITS-1:0]  part_data,
  input  logic                      part_credit
);

  // Counts 0 to REQ_QUEUE_DEPTH
  localparam int CREDIT_BITS = 4;

  logic                      take;
  logic                      main_valid;
  logic                      main_user;
  logic [REQ_BEAT_BITS-1:0]  main_data;
  logic                      main_clk;
  logic                      has_credit;
  logic                      consume;
  logic                      send;
  logic                      config_write;
  logic                      config_clk;
  logic [TS_BITS-1:0]        snapshot;
  logic [STATUS_BITS-1:0]    status;
  logic [CREDIT_BITS-1:0]    credit_count;
  logic [CREDIT_BITS-1:0]    credit_next;
  logic                      main_valid_next;
  logic                      main_user_next;
  logic                      room_next;
  logic                      ready_seen;

  // ---------------------------------------------------------------- pin register
  assign take = req_tvalid & req_tready;

  mvm_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_user <= req_tuser;
    main_data <= req_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      main_valid <= 1'b0;
    else
      main_valid <= main_valid_next;
  end

  // ---------------------------------------------------------------- decode
  assign has_credit   = credit_count != '0;
  assign consume      = main_valid & (main_user | has_credit);
  assign send         = consume & ~main_user;
  assign config_write = consume & main_user;

  assign main_valid_next = take | (main_valid & ~consume);
  assign main_user_next  = take ? req_tuser : main_user;

  // ---------------------------------------------------------------- configuration registers
  mvm_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      snapshot <= '0;
      status   <= '0;
    end else begin
      snapshot <= main_data[TS_BITS-1:0];
      status   <= main_data[TS_BITS+STATUS_BITS-1:TS_BITS];
    end
  end

  // ---------------------------------------------------------------- request credits
  assign credit_next = credit_count - CREDIT_BITS'(send) + CREDIT_BITS'(part_credit);

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_count <= CREDIT_BITS'(REQ_QUEUE_DEPTH);
    else
      credit_count <= credit_next;
  end

  // ---------------------------------------------------------------- ready
  // The stage holds one beat. Ready is raised only when the beat held after
  // this edge is sure to leave at the next one: a configuration beat always
  // does, and a request does once a credit is in hand.
  assign room_next = ~main_valid_next | main_user_next | (credit_next != '0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_seen <= 1'b0;
    else
      ready_seen <= partitions_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n)
      req_tready <= 1'b0;
    else
      req_tready <= ready_seen & room_next;
  end

  // ---------------------------------------------------------------- toward the partition
  assign part_valid = send;
  assign part_data  = {status, snapshot, main_data};

  // ---------------------------------------------------------------- checks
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

  credit_in_range : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) credit_count <= CREDIT_BITS'(REQ_QUEUE_DEPTH));
  no_take_in_reset : assert property (@(posedge clk) disable iff (!checks_armed) rst_n || !take);
  no_overwrite     : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) !take || !main_valid || consume);

endmodule
