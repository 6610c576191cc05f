// ============================================================================
// top_scan_shift_sim.sv  Shift test of every scan chain of mvm_top
// ============================================================================
// LENGTHS is a comma list of the 70 chains' flop counts (scan_in[0] first),
// from the stitch reports. A bit driven on scan_in[k] ahead of edge e must
// appear on scan_out[k] ahead of edge e + length[k], unchanged. clk_core
// and clk_fab run as one clock: no chain mixes the two.

`timescale 1ns/1ps

module top_scan_shift_sim;

  localparam int CHAINS = 70;
  localparam int EXTRA  = 256;
  localparam int DEPTH  = 4096;

  logic                 clk = 1'b0;
  logic [CHAINS-1:0]    scan_in = '0;
  wire  [CHAINS-1:0]    scan_out;
  logic [CHAINS-1:0]    history [0:DEPTH-1];
  logic [CHAINS-1:0]    expected;
  int                   length [CHAINS];
  int                   longest;
  int                   errors [CHAINS];
  int                   checked [CHAINS];
  int                   total_errors;

  // ---------------------------------------------------------------- top in shift mode
  // Resets are held inactive and every data input low; the test controls
  // are high.
  mvm_top dut (
    .clk_core     (clk),
    .rst_core_n   (1'b1),
    .clk_fab      (clk),
    .rst_fab_n    (1'b1),
    .req_tvalid   ('0),
    .req_tready   (),
    .req_tdata    ('0),
    .req_tuser    ('0),
    .res_tvalid   (),
    .res_tready   ('0),
    .res_tdata    (),
    .ins_valid    (1'b0),
    .ins_ready    (),
    .ins_data     ('0),
    .fab_in_data  ('0),
    .fab_out_data (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------- shift and compare
  initial begin
    length  = '{`LENGTHS};
    longest = 0;
    foreach (length[k]) begin
      longest = length[k] > longest ? length[k] : longest;
      errors[k]  = 0;
      checked[k] = 0;
    end
    if (longest + EXTRA > DEPTH) begin
      $display("chains too long for the history");
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          checked[k]++;
          expected = history[cycle - length[k]];
          if (scan_out[k] !== expected[k]) begin
            if (errors[k] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected[k]);
            end
            errors[k]++;
          end
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = $urandom_range(1, 0);
      end
      history[cycle] = scan_in;
      if (cycle % 100 == 0) begin
        $display("cycle %0d of %0d", cycle, longest + EXTRA);
        $fflush();
      end
    end

    total_errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", k, length[k], checked[k], errors[k]);
      total_errors += errors[k];
    end
    if (total_errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
