// ----------------------------------------------------------------------------
// mce_result.sv   Result beats and the result output stage
// ----------------------------------------------------------------------------

module mce_result (
  input  logic          core_clk,
  input  logic          rst_n,

  input  logic          form,
  input  logic [15:0]   tag,
  input  logic [13:0]   paths,
  input  logic [4:0]    reject_flags,
  input  logic [63:0]   payoff_sum,
  input  logic [63:0]   square_sum,
  input  logic [31:0]   quad_count,
  input  logic [31:0]   exp_count,
  input  logic [13:0]   invalid_count,
  input  logic          payoff_saturated,
  input  logic          square_saturated,
  input  logic          martingale,

  output logic [8:0]    result_flags,
  output logic [31:0]   result_quad,
  output logic [31:0]   result_exp,
  output logic          result_sent,

  output logic          result_valid,
  output logic          result_last,
  output logic [127:0]  result_data,
  input  logic          result_ready
);

  // ==========================================================================
  // Beats
  // ==========================================================================

  // A rejected job reports zero sums and counts, whatever the reduction holds
  logic         accepted;
  logic [13:0]  invalid;
  logic [63:0]  payoff;
  logic [63:0]  square;
  logic [127:0] header_beat;
  logic [127:0] sum_beat;

  assign accepted = !reject_flags[0];
  assign invalid  = accepted ? invalid_count : 14'd0;
  assign payoff   = accepted ? payoff_sum : 64'd0;
  assign square   = accepted ? square_sum : 64'd0;

  assign result_quad       = accepted ? quad_count : 32'd0;
  assign result_exp        = accepted ? exp_count : 32'd0;
  assign result_flags[4:0] = reject_flags;
  assign result_flags[5]   = accepted & payoff_saturated;
  assign result_flags[6]   = accepted & square_saturated;
  assign result_flags[7]   = accepted & martingale;
  assign result_flags[8]   = invalid != 14'd0;

  assign header_beat = {result_exp, result_quad, 2'd0, invalid, 7'd0, result_flags, 2'd0, paths, tag};
  assign sum_beat    = {square, payoff};

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // result_ready reaches the load enable through one gate, and every other
  // input of the enable mux comes from registers, so the next beat is loaded
  // at the edge that transfers the current one and no beat repeats.
  logic         load;
  logic         second;
  logic         valid_q;
  logic         last_q;
  logic [127:0] data_q;
  logic         sent_q;

  assign load   = result_ready | !valid_q;
  assign second = valid_q & !last_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q  <= 1'b0;
    end else if (load) begin
      valid_q <= form | second;
      last_q  <= second;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      data_q <= second ? sum_beat : header_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= valid_q & last_q & result_ready;
    end
  end

  assign result_valid = valid_q;
  assign result_last  = last_q;
  assign result_data  = data_q;
  assign result_sent  = sent_q;

endmodule
