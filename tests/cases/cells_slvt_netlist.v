// ----------------------------------------------------------------------------
// cells_slvt_netlist.v   Approved cells with an SLVT share above the cap
// ----------------------------------------------------------------------------

module cells_slvt_netlist (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;

  // three of five logic cells are SLVT (60%)
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_L u_and (.A(n3), .B(a), .Y(y));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN());

  // physical cells do not count
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
