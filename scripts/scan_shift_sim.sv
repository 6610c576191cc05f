// ============================================================================
// scan_shift_sim.sv  Shift test of every partition scan chain
// ============================================================================
// LENGTHS is a comma list of the chains' flop counts, from the stitch
// report. A bit driven on scan_in[k] ahead of edge e must appear on
// scan_out[k] ahead of edge e + length[k], unchanged.

`timescale 1ns/1ps

module scan_shift_sim;

  localparam int CHAINS = 8;
  localparam int EXTRA  = 512;

  logic                 clk = 1'b0;
  logic [CHAINS-1:0]    scan_in = '0;
  logic [CHAINS-1:0]    scan_out;
  logic [CHAINS-1:0]    history [0:8191];
  logic [CHAINS-1:0]    expected;
  int                   length [CHAINS];
  int                   longest;
  int                   errors [CHAINS];
  int                   checked [CHAINS];
  int                   total_errors;

  // ---------------------------------------------------------------- partition in shift mode
  mvm_partition dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .req_valid  (1'b0),
    .req_data   ('0),
    .req_credit (),
    .res_valid  (),
    .res_data   (),
    .res_credit (1'b0),
    .ins_valid  (1'b0),
    .ins_data   ('0),
    .ins_credit (),
    .ready      (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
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
    if (longest + EXTRA > 8192) begin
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
      scan_in = $urandom;
      history[cycle] = scan_in;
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
