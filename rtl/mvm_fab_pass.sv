// ============================================================================
// mvm_fab_pass.sv  Two-stage clk_fab pass-through
// ============================================================================

module mvm_fab_pass
  import mvm_pkg::*;
#(
  parameter int GROUPS = 8
)
(
  input  logic                 clk,
  input  logic [GROUPS-1:0]    rst_n,
  input  logic [FAB_BITS-1:0]  in_data,
  output logic [FAB_BITS-1:0]  out_data
);

  localparam int GROUP_BITS = FAB_BITS / GROUPS;

  // ---------------------------------------------------------------- stages
  // Each reset copy clears one slice of both stages
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_BITS-1:0] first_stage;
    logic [GROUP_BITS-1:0] second_stage;

    always_ff @(posedge clk) begin
      if (!rst_n[g]) begin
        first_stage  <= '0;
        second_stage <= '0;
      end else begin
        first_stage  <= in_data[g*GROUP_BITS +: GROUP_BITS];
        second_stage <= first_stage;
      end
    end

    assign out_data[g*GROUP_BITS +: GROUP_BITS] = second_stage;
  end

endmodule
