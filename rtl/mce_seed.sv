// ----------------------------------------------------------------------------
// mce_seed.sv   Seed words of the lanes from the job seed
// ----------------------------------------------------------------------------

module mce_seed (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic        step,
  input  logic [63:0] seed,
  output logic [31:0] word
);

  localparam logic [63:0] GOLDEN = 64'h9E3779B97F4A7C15;

  logic        base_clk;
  logic [63:0] base_q;

  // Mixing rounds
  function automatic logic [31:0] mix(input logic [63:0] base);
    logic [63:0] x;
    x = base;
    for (int round = 0; round < 4; round++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
    end
    return (x[31:0] ^ x[63:32]) | 32'h00000010;
  endfunction

  // Word index 6L + 3g + c needs seed + (index + 1) * GOLDEN, so the load
  // adds GOLDEN once and every step adds it again.
  mce_clock_gate u_base_gate (
    .clk         (core_clk),
    .enable      (load | step | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (load) begin
      base_q <= seed + GOLDEN;
    end else begin
      base_q <= base_q + GOLDEN;
    end
  end

  assign word = mix(base_q);

endmodule
