// ----------------------------------------------------------------------------
// audit_removed_cells.v   Netlist with removed cells and too much SLVT
// ----------------------------------------------------------------------------

module audit_leaf (
  input  clk,
  input  a,
  input  b,
  input  c,
  output q
);

  wire n1;
  wire n2;

  AO31x2_ASAP7_75t_R       u_ao31  (.A1(a), .A2(b), .A3(c), .B(a), .Y(n1));
  INVxp33_ASAP7_75t_SL     u_inv   (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL    u_flop  (.CLK(clk), .D(n2), .QN(q));
  TAPCELL_ASAP7_75t_R      u_tap   ();

endmodule

module audit_removed_cells (
  input        clk,
  input  [1:0] a,
  output [1:0] q
);

  wire gated;

  ICGx1_ASAP7_75t_SL   u_gate (.CLK(clk), .ENA(a[0]), .SE(1'b0), .GCLK(gated));
  NAND2xp5_ASAP7_75t_R u_nand (.A(a[0]), .B(a[1]), .Y());
  audit_leaf           u_leaf0 (.clk(gated), .a(a[0]), .b(a[1]), .c(a[0]), .q(q[0]));
  audit_leaf           u_leaf1 (.clk(gated), .a(a[1]), .b(a[0]), .c(a[1]), .q(q[1]));

endmodule
