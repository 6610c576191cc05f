// ============================================================================
// behavioural.v  Netlist with a statement that is not an instance
// ============================================================================

module behavioural_top(clk, a, y);
  input clk;
  input a;
  output y;
  reg q;
  always @(posedge clk) q <= a;
  BUFx2_ASAP7_75t_L u_buf (.A(q), .Y(y));
endmodule
