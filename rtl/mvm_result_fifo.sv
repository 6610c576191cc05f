// ============================================================================
// mvm_result_fifo.sv  Result lane FIFO at the west pins
// ============================================================================

module mvm_result_fifo
  import mvm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_port_n,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      in_valid,
  input  logic [RES_BEAT_BITS-1:0]  in_data,
  output logic                      in_credit,

  output logic                      res_tvalid,
  input  logic                      res_tready,
  output logic [RES_BEAT_BITS-1:0]  res_tdata
);

  // The output register is one of the RES_FIFO_DEPTH entries. The skid
  // register adds one more, so the credits never fill the lane.
  localparam int STORE_DEPTH  = RES_FIFO_DEPTH - 1;
  localparam int POINTER_BITS = 3;
  localparam int COUNT_BITS   = 3;

  logic [RES_BEAT_BITS-1:0]  store [STORE_DEPTH];
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [COUNT_BITS-1:0]     count;
  logic                      pop;
  logic                      out_free;
  logic                      stored;
  logic                      bypass;
  logic                      read_store;
  logic                      write_store;
  logic                      out_load;
  logic                      out_clk;
  logic                      advance;
  logic                      skid_valid;
  logic                      skid_load;
  logic                      skid_clk;
  logic [RES_BEAT_BITS-1:0]  skid_data;
  logic [RES_BEAT_BITS-1:0]  front_data;

  // ---------------------------------------------------------------- control
  // The store advances on the skid register's state alone, so res_tready
  // reaches only the output and skid registers beside the pins.
  assign pop         = res_tvalid & res_tready;
  assign out_free    = ~res_tvalid | pop;
  assign stored      = count != '0;
  assign advance     = ~skid_valid & (stored | in_valid);
  assign bypass      = advance & ~stored;
  assign read_store  = advance & stored;
  assign write_store = in_valid & ~bypass;
  assign out_load    = out_free & (skid_valid | advance);
  assign skid_load   = ~out_free & advance;
  assign front_data  = stored ? store[read_pointer] : in_data;

  // ---------------------------------------------------------------- storage
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic                      entry_clk;
    logic [RES_BEAT_BITS-1:0]  entry;

    mvm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_store & (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign store[i] = entry;
  end

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pointer <= '0;
    else if (write_store)
      write_pointer <= (write_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pointer <= '0;
    else if (read_store)
      read_pointer <= (read_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + COUNT_BITS'(write_store) - COUNT_BITS'(read_store);
  end

  // ---------------------------------------------------------------- output register
  mvm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    res_tdata <= skid_valid ? skid_data : front_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n)
      res_tvalid <= 1'b0;
    else
      res_tvalid <= ~out_free | skid_valid | advance;
  end

  // ---------------------------------------------------------------- skid register
  mvm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= front_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else if (out_free)
      skid_valid <= 1'b0;
    else if (advance)
      skid_valid <= 1'b1;
  end

  // ---------------------------------------------------------------- credit return
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_credit <= 1'b0;
    else
      in_credit <= pop;
  end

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

  no_overflow     : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) !write_store || read_store || count != COUNT_BITS'(STORE_DEPTH));
  no_pop_in_reset : assert property (@(posedge clk) disable iff (!checks_armed) rst_n || !pop);

endmodule
