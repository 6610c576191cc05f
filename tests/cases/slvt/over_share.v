// ============================================================================
// over_share.v  Netlist with 30% SLVT cells once taps are left out
// ============================================================================

module lane_slice(a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(y));
endmodule

module slvt_top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire [1:0] slice;
  wire n3;
  wire \q[0] ;
  lane_slice u_slice_0 (.a(a), .b(b), .y(slice[0]));
  lane_slice u_slice_1 (.a(b), .b(a), .y(slice[1]));
  AND2x2_ASAP7_75t_SL u_and (.A(slice[0]), .B(slice[1]), .Y(n3));
  DFFHQNx1_ASAP7_75t_L \q_reg[0]  (.CLK(clk), .D(n3), .QN(\q[0] ));
  INVx1_ASAP7_75t_L u_out (.A(\q[0] ), .Y(y));
  TIELOx1_ASAP7_75t_L u_tie (.L());
  TAPCELL_ASAP7_75t_L TAP_0 ();
  TAPCELL_ASAP7_75t_L TAP_1 ();
  FILLERxp5_ASAP7_75t_L FILLER_0 ();
  DECAPx1_ASAP7_75t_L DECAP_0 ();
  fakeram_256x64 u_memory (.clk(clk));
endmodule
