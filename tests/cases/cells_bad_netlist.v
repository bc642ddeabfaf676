// ----------------------------------------------------------------------------
// cells_bad_netlist.v   Netlist holding cells the technology change excludes
// ----------------------------------------------------------------------------

module cells_bad_netlist (a, b, c, d, e, clk, y, q);
  input a;
  input b;
  input c;
  input d;
  input e;
  input clk;
  output y;
  output q;
  wire n1;
  wire n2;

  // fractional drive and a five-input AND-OR gate
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AOI221xp5_ASAP7_75t_L u_aoi (.A1(n1), .A2(b), .B1(c), .B2(d), .C(e), .Y(n2));

  // latch outside a clock gate
  DHLx1_ASAP7_75t_L u_latch (.CLK(clk), .D(n2), .Q(q));

  // approved cell
  INVx2_ASAP7_75t_L u_inv (.A(n2), .Y(y));
endmodule
