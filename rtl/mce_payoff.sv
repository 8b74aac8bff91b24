// ----------------------------------------------------------------------------
// mce_payoff.sv   Payoff check, fixed-point sums and step counts
// ----------------------------------------------------------------------------

module mce_payoff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        pay_valid,
  input  logic [31:0] pay_value,
  input  logic [31:0] pay_square,
  input  logic        step_valid,
  input  logic        step_quadratic,
  input  logic        step_fallback,
  output logic [63:0] sum,
  output logic [63:0] sum_square,
  output logic [31:0] quad_count,
  output logic [31:0] exp_count,
  output logic [10:0] invalid_count,
  output logic        sum_saturated,
  output logic        square_saturated,
  output logic        fallback_seen,
  output logic        idle
);

  // ==========================================================================
  // Stage 1: check and convert
  // ==========================================================================

  // Returns {overflow, floor(value * 2^32)}, where values of 2^32 and above
  // overflow. The right shift is 158 minus the exponent, taken modulo 64.
  // Negative values and NaN give zero, as in the reference model, because
  // the payoff step writes a negative payoff as +0 and squares a finite one.
  function automatic logic [64:0] to_fixed(input logic [31:0] value);
    logic [7:0]  exponent;
    logic [5:0]  shift;
    logic [63:0] aligned;
    logic        not_a_number;

    exponent = value[30:23];
    shift    = 6'd30 - exponent[5:0];
    aligned  = {1'b1, value[22:0], 40'd0} >> shift;
    not_a_number = (exponent == 8'hFF) && (value[22:0] != 23'd0);
    if (value[31] || exponent < 8'd95 || not_a_number) begin
      return '0;
    end else if (exponent > 8'd158) begin
      return {1'b1, 64'd0};
    end else begin
      return {1'b0, aligned};
    end
  endfunction

  logic        pay_invalid;
  logic [63:0] pay_fixed;
  logic        pay_overflow;
  logic [63:0] square_fixed;
  logic        square_overflow;

  assign pay_invalid                     = pay_value[30:23] == 8'hFF;
  assign {pay_overflow, pay_fixed}       = to_fixed(pay_value);
  assign {square_overflow, square_fixed} = to_fixed(pay_square);

  logic        add_valid_q;
  logic        add_invalid_q;
  logic [63:0] add_pay_q;
  logic        add_pay_overflow_q;
  logic [63:0] add_square_q;
  logic        add_square_overflow_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      add_valid_q           <= 1'b0;
      add_invalid_q         <= 1'b0;
      add_pay_q             <= '0;
      add_pay_overflow_q    <= 1'b0;
      add_square_q          <= '0;
      add_square_overflow_q <= 1'b0;
    end else begin
      add_valid_q           <= pay_valid;
      add_invalid_q         <= pay_invalid;
      add_pay_q             <= pay_fixed;
      add_pay_overflow_q    <= pay_overflow;
      add_square_q          <= square_fixed;
      add_square_overflow_q <= square_overflow;
    end
  end

  // ==========================================================================
  // Stage 2: saturating sums
  // ==========================================================================

  logic        add_enable;
  logic [64:0] sum_raw;
  logic [64:0] square_raw;
  logic        sum_overflow;
  logic        square_sum_overflow;

  assign add_enable          = add_valid_q && !add_invalid_q;
  assign sum_raw             = {1'b0, sum} + {1'b0, add_pay_q};
  assign square_raw          = {1'b0, sum_square} + {1'b0, add_square_q};
  assign sum_overflow        = sum_raw[64] || add_pay_overflow_q;
  assign square_sum_overflow = square_raw[64] || add_square_overflow_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sum              <= '0;
      sum_square       <= '0;
      sum_saturated    <= 1'b0;
      square_saturated <= 1'b0;
      invalid_count    <= '0;
    end else if (add_valid_q) begin
      if (add_invalid_q) begin
        invalid_count <= invalid_count + 11'd1;
      end
      if (add_enable && sum_overflow) begin
        sum           <= '1;
        sum_saturated <= 1'b1;
      end else if (add_enable) begin
        sum <= sum_raw[63:0];
      end
      if (add_enable && square_sum_overflow) begin
        sum_square       <= '1;
        square_saturated <= 1'b1;
      end else if (add_enable) begin
        sum_square <= square_raw[63:0];
      end
    end
  end

  // ==========================================================================
  // Step counts
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      quad_count    <= '0;
      exp_count     <= '0;
      fallback_seen <= 1'b0;
    end else if (step_valid) begin
      if (step_quadratic) begin
        quad_count <= quad_count + 32'd1;
      end else begin
        exp_count <= exp_count + 32'd1;
      end
      if (step_fallback) begin
        fallback_seen <= 1'b1;
      end
    end
  end

  assign idle = !pay_valid && !add_valid_q;

endmodule
