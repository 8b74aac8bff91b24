// ----------------------------------------------------------------------------
// mce_clock_gate.sv   Wrapper of the kit's integrated clock gate
// ----------------------------------------------------------------------------

module mce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Every user drives enable with (load OR in reset), so that gated flops see
  // the synchronous reset.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
