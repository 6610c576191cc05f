// ============================================================================
// mvm_reset_sync.sv  Reset synchronizer with test-mode bypass
// ============================================================================

module mvm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [2:0] stage;

  // Asserted asynchronously, released on the third edge. These are the only
  // flops with an asynchronous clear and they stay off the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= '0;
    else
      stage <= {stage[1:0], 1'b1};
  end

  // Test mode hands the reset to the pin so that scan controls it
  assign rst_sync_n = test_mode ? rst_n : stage[2];

endmodule
