// ----------------------------------------------------------------------------
// mce_rng.sv   Variance and price taus88 generators
// ----------------------------------------------------------------------------

module mce_rng (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         seed_load,
  input  logic [191:0] seed_words,
  input  logic         advance,
  output logic [31:0]  k1,
  output logic [31:0]  k2
);

  // ==========================================================================
  // State clock gate
  // ==========================================================================

  logic state_clk;

  mce_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (seed_load | advance | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // ==========================================================================
  // Generator step
  // ==========================================================================

  logic [31:0] variance_s1_q;
  logic [31:0] variance_s2_q;
  logic [31:0] variance_s3_q;
  logic [31:0] price_s1_q;
  logic [31:0] price_s2_q;
  logic [31:0] price_s3_q;

  logic [31:0] variance_s1_next;
  logic [31:0] variance_s2_next;
  logic [31:0] variance_s3_next;
  logic [31:0] price_s1_next;
  logic [31:0] price_s2_next;
  logic [31:0] price_s3_next;

  // Shifts of 12, 4 and 17 with 13, 7 and 21 feedback bits
  assign variance_s1_next = {variance_s1_q[19:1], variance_s1_q[18:6] ^ variance_s1_q[31:19]};
  assign variance_s2_next = {variance_s2_q[27:3], variance_s2_q[29:23] ^ variance_s2_q[31:25]};
  assign variance_s3_next = {variance_s3_q[14:4], variance_s3_q[28:8] ^ variance_s3_q[31:11]};
  assign price_s1_next    = {price_s1_q[19:1], price_s1_q[18:6] ^ price_s1_q[31:19]};
  assign price_s2_next    = {price_s2_q[27:3], price_s2_q[29:23] ^ price_s2_q[31:25]};
  assign price_s3_next    = {price_s3_q[14:4], price_s3_q[28:8] ^ price_s3_q[31:11]};

  // ==========================================================================
  // State registers
  // ==========================================================================

  // The gate opens only for seed_load, advance or reset, so the last branch
  // needs no enable of its own.
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      variance_s1_q <= '0;
      variance_s2_q <= '0;
      variance_s3_q <= '0;
      price_s1_q    <= '0;
      price_s2_q    <= '0;
      price_s3_q    <= '0;
    end else if (seed_load) begin
      variance_s1_q <= seed_words[31:0];
      variance_s2_q <= seed_words[63:32];
      variance_s3_q <= seed_words[95:64];
      price_s1_q    <= seed_words[127:96];
      price_s2_q    <= seed_words[159:128];
      price_s3_q    <= seed_words[191:160];
    end else begin
      variance_s1_q <= variance_s1_next;
      variance_s2_q <= variance_s2_next;
      variance_s3_q <= variance_s3_next;
      price_s1_q    <= price_s1_next;
      price_s2_q    <= price_s2_next;
      price_s3_q    <= price_s3_next;
    end
  end

  // ==========================================================================
  // Draws
  // ==========================================================================

  assign k1 = variance_s1_q ^ variance_s2_q ^ variance_s3_q;
  assign k2 = price_s1_q ^ price_s2_q ^ price_s3_q;

endmodule
