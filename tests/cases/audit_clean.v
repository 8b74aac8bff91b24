// ----------------------------------------------------------------------------
// audit_clean.v   Netlist within the restricted library
// ----------------------------------------------------------------------------

module audit_clean (
  input  clk,
  input  a,
  input  b,
  output q
);

  wire n1;
  wire n2;
  wire n3;

  NAND2xp5_ASAP7_75t_R   u_nand  (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL     u_inv   (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L      u_buf   (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L   u_flop  (.CLK(clk), .D(n3), .QN(q));
  fakeram_256x64         u_ram   ();
  FILLER_ASAP7_75t_SL    u_fill0 ();
  FILLER_ASAP7_75t_SL    u_fill1 ();
  FILLER_ASAP7_75t_SL    u_fill2 ();

endmodule
