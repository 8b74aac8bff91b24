// ----------------------------------------------------------------------------
// mce_num_pkg.sv   Bit-exact reference arithmetic of the lane
// ----------------------------------------------------------------------------

package mce_num_pkg;
  import mce_table_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;
  localparam logic [31:0] POSITIVE_ONE  = 32'h3F800000;
  localparam logic [63:0] SEED_GOLDEN   = 64'h9E3779B97F4A7C15;

  localparam int WIDE = 192;

  localparam logic [1:0] OP_RCP  = 2'd0;
  localparam logic [1:0] OP_SQRT = 2'd1;
  localparam logic [1:0] OP_LOG  = 2'd2;
  localparam logic [1:0] OP_EXP  = 2'd3;

  localparam longint LN2_32    = 64'h00000000B17217F8;
  localparam longint LOG2E_32  = 64'h0000000171547653;
  localparam longint THIRD_16  = 64'd21845;
  localparam int     FRACTION  = 28;

  // ==========================================================================
  // Field tests
  // ==========================================================================

  function automatic logic is_nan(input logic [30:0] x);
    return (x[30:23] == 8'hFF) && (x[22:0] != 23'd0);
  endfunction

  function automatic logic is_inf(input logic [30:0] x);
    return (x[30:23] == 8'hFF) && (x[22:0] == 23'd0);
  endfunction

  // Subnormal encodings count as zero
  function automatic logic is_zero(input logic [7:0] biased);
    return biased == 8'h00;
  endfunction

  function automatic logic [31:0] signed_inf(input logic sign);
    return {sign, 8'hFF, 23'd0};
  endfunction

  function automatic logic [31:0] signed_zero(input logic sign);
    return {sign, 31'd0};
  endfunction

  // ==========================================================================
  // Round and pack
  // ==========================================================================

  // Value is (-1)^sign * magnitude * 2^scale with a non-zero magnitude.
  // Rounds to 24 bits, nearest even, then flushes below 2^-126.
  function automatic logic [31:0] round_pack(input logic sign,
                                             input logic [WIDE-1:0] magnitude,
                                             input int scale);
    int lead;
    int shift;
    int exponent;
    int biased;
    logic [24:0] mantissa;
    logic guard;
    logic sticky;

    // Narrow magnitudes start the search at bit 63, for simulation speed
    lead = 0;
    for (int i = (magnitude[WIDE-1:64] == '0) ? 63 : WIDE - 1; i > 0; i--) begin
      if (magnitude[i]) begin
        lead = i;
        break;
      end
    end
    exponent = lead + scale;

    if (lead > 23) begin
      shift = lead - 23;
      mantissa = {1'b0, 24'(magnitude >> shift)};
      guard = magnitude[shift-1];
      sticky = (magnitude << (WIDE - shift + 1)) != '0;
      if (guard && (sticky || mantissa[0])) begin
        mantissa = mantissa + 25'd1;
      end
      if (mantissa[24]) begin
        mantissa = 25'h0800000;
        exponent = exponent + 1;
      end
    end else begin
      mantissa = {1'b0, 24'(magnitude << (23 - lead))};
    end

    biased = exponent + 127;
    if (biased >= 255) begin
      return signed_inf(sign);
    end
    if (biased <= 0) begin
      return signed_zero(sign);
    end
    return {sign, biased[7:0], mantissa[22:0]};
  endfunction

  // Round a positive 64-bit magnitude times 2^scale
  function automatic logic [31:0] round_pack_long(input logic sign,
                                                  input longint magnitude,
                                                  input int scale);
    logic [WIDE-1:0] wide;

    wide = '0;
    wide[63:0] = magnitude;
    return round_pack(sign, wide, scale);
  endfunction

  // ==========================================================================
  // Fused multiply-add
  // ==========================================================================

  function automatic logic [31:0] fma32(input logic [31:0] a,
                                        input logic [31:0] b,
                                        input logic [31:0] c,
                                        input logic negate_product,
                                        input logic negate_addend);
    logic product_sign;
    logic addend_sign;
    logic result_sign;
    logic [WIDE-1:0] product;
    logic [WIDE-1:0] addend;
    logic [WIDE-1:0] sum;
    int product_scale;
    int addend_scale;
    int base;

    product_sign = a[31] ^ b[31] ^ negate_product;
    addend_sign = c[31] ^ negate_addend;

    // Special operands
    if (is_nan(a[30:0]) || is_nan(b[30:0]) || is_nan(c[30:0])) begin
      return CANONICAL_NAN;
    end
    if (is_inf(a[30:0]) || is_inf(b[30:0])) begin
      if (is_zero(a[30:23]) || is_zero(b[30:23])) begin
        return CANONICAL_NAN;
      end
      if (is_inf(c[30:0]) && (addend_sign != product_sign)) begin
        return CANONICAL_NAN;
      end
      return signed_inf(product_sign);
    end
    if (is_inf(c[30:0])) begin
      return signed_inf(addend_sign);
    end
    if (is_zero(a[30:23]) || is_zero(b[30:23])) begin
      if (is_zero(c[30:23])) begin
        return signed_zero(product_sign & addend_sign);
      end
      return {addend_sign, c[30:0]};
    end

    // Exact product
    product = '0;
    product[47:0] = {24'd0, 1'b1, a[22:0]} * {24'd0, 1'b1, b[22:0]};
    product_scale = int'(a[30:23]) + int'(b[30:23]) - 300;
    if (is_zero(c[30:23])) begin
      return round_pack(product_sign, product, product_scale);
    end

    addend = '0;
    addend[23:0] = {1'b1, c[22:0]};
    addend_scale = int'(c[30:23]) - 150;

    // A far smaller operand only affects rounding through its sign, so it is
    // replaced by a single bit well below the other operand's last bit.
    if (product_scale - addend_scale > 100) begin
      addend = WIDE'(1);
      addend_scale = product_scale - 60;
    end else if (addend_scale - product_scale > 100) begin
      product = WIDE'(1);
      product_scale = addend_scale - 40;
    end

    // Exact sum
    base = (product_scale < addend_scale) ? product_scale : addend_scale;
    product = product << (product_scale - base);
    addend = addend << (addend_scale - base);
    if (product_sign == addend_sign) begin
      sum = product + addend;
      result_sign = product_sign;
    end else if (product > addend) begin
      sum = product - addend;
      result_sign = product_sign;
    end else if (addend > product) begin
      sum = addend - product;
      result_sign = addend_sign;
    end else begin
      return 32'h00000000;
    end
    return round_pack(result_sign, sum, base);
  endfunction

  // ==========================================================================
  // Table polynomial
  // ==========================================================================

  function automatic longint table_poly(input longint c0,
                                        input longint c1,
                                        input longint c2,
                                        input longint offset);
    longint square;

    square = ((offset >>> 2) * (offset >>> 2)) >>> 12;
    return c0 + ((c1 * offset) >>> 16) + ((c2 * square) >>> 16);
  endfunction

  function automatic longint func_poly(input logic [1:0] op,
                                       input logic [6:0] index,
                                       input logic [15:0] offset);
    logic [68:0] entry;

    entry = func_table_entry({op, index});
    return table_poly(longint'($signed(entry[68:39])),
                      longint'($signed(entry[38:16])),
                      longint'($signed(entry[15:0])),
                      longint'(offset));
  endfunction

  // ==========================================================================
  // Function unit
  // ==========================================================================

  function automatic logic [31:0] rcp32(input logic [31:0] x);
    longint value;

    if (is_nan(x[30:0])) begin
      return CANONICAL_NAN;
    end
    if (is_inf(x[30:0])) begin
      return signed_zero(x[31]);
    end
    if (is_zero(x[30:23])) begin
      return signed_inf(x[31]);
    end

    value = func_poly(OP_RCP, x[22:16], x[15:0]);
    return round_pack_long(x[31], value, 99 - int'(x[30:23]));
  endfunction

  function automatic logic [31:0] sqrt32(input logic [31:0] x);
    logic upper;
    longint value;
    int half;

    if (is_nan(x[30:0])) begin
      return CANONICAL_NAN;
    end
    if (is_zero(x[30:23])) begin
      return signed_zero(x[31]);
    end
    if (x[31]) begin
      return CANONICAL_NAN;
    end
    if (is_inf(x[30:0])) begin
      return signed_inf(1'b0);
    end

    // Odd unbiased exponent takes the sqrt(2m) half of the table
    upper = ~x[23];
    value = func_poly(OP_SQRT, {upper, x[22:17]}, x[16:1]);
    half = (int'(x[30:23]) - 127 - int'(upper)) >>> 1;
    return round_pack_long(1'b0, value, half - FRACTION);
  endfunction

  function automatic logic [31:0] log32(input logic [31:0] x);
    int biased;
    longint fraction;
    logic below;
    longint distance;
    longint square;
    longint series;
    longint value;
    longint total;

    if (is_nan(x[30:0])) begin
      return CANONICAL_NAN;
    end
    if (is_zero(x[30:23])) begin
      return signed_inf(1'b1);
    end
    if (x[31]) begin
      return CANONICAL_NAN;
    end
    if (is_inf(x[30:0])) begin
      return signed_inf(1'b0);
    end

    biased = int'(x[30:23]);
    fraction = longint'(x[22:0]);

    // Near 1: |log| = a * (1 -+ a/2 + a^2/3), a = |x - 1| in units of 2^-24
    if ((biased == 127 && fraction < 64'h10000) ||
        (biased == 126 && fraction >= 64'h7F0000)) begin
      below = (biased == 126);
      distance = below ? (64'h800000 - fraction) : (fraction <<< 1);
      if (distance == 0) begin
        return 32'h00000000;
      end
      square = ((distance >>> 3) * (distance >>> 3)) >>> 12;
      series = (below ? (distance <<< 1) : -(distance <<< 1)) + ((square * THIRD_16) >>> 20);
      return round_pack_long(below, distance * ((64'sd1 <<< 26) + series), -50);
    end

    // e * ln2 + log(m), with m above 1.5 taken as m/2
    value = func_poly(OP_LOG, x[22:16], x[15:0]);
    total = (longint'(biased) - 64'sd127 + longint'(x[22])) * LN2_32 + (value <<< 4);
    if (total < 0) begin
      return round_pack_long(1'b1, -total, -32);
    end
    return round_pack_long(1'b0, total, -32);
  endfunction

  function automatic logic [31:0] exp32(input logic [31:0] x);
    int biased;
    int shift;
    longint magnitude;
    longint fixed;
    longint value;

    if (is_nan(x[30:0])) begin
      return CANONICAL_NAN;
    end
    if (is_zero(x[30:23])) begin
      return POSITIVE_ONE;
    end
    biased = int'(x[30:23]);
    if (biased >= 134) begin
      return x[31] ? 32'h00000000 : signed_inf(1'b0);
    end

    // x * log2(e) with 26 fraction bits, magnitude truncated
    shift = 156 - biased;
    magnitude = 0;
    if (shift < 57) begin
      magnitude = (longint'({1'b1, x[22:0]}) * LOG2E_32) >>> shift;
    end
    fixed = x[31] ? -magnitude : magnitude;

    value = func_poly(OP_EXP, fixed[25:19], fixed[18:3]);
    return round_pack_long(1'b0, value, int'(fixed >>> 26) - FRACTION);
  endfunction

  function automatic logic [31:0] func32(input logic [1:0] op, input logic [31:0] x);
    case (op)
      OP_RCP:  return rcp32(x);
      OP_SQRT: return sqrt32(x);
      OP_LOG:  return log32(x);
      default: return exp32(x);
    endcase
  endfunction

  // ==========================================================================
  // Inverse-normal stage
  // ==========================================================================

  // Draw bits [8:0] are unused by definition
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] icdf32(input logic [31:0] k);
    logic upper;
    logic [21:0] folded;
    logic [19:0] normalized;
    logic [8:0] address;
    logic [15:0] offset;
    logic [60:0] entry;
    int lead;
    longint value;

    upper = k[31];
    folded = upper ? ~k[30:9] : k[30:9];

    if (folded < 22'd16) begin
      address = {5'd18, folded[3:0]};
      offset = 16'd0;
    end else begin
      lead = 0;
      for (int i = 0; i < 22; i++) begin
        if (folded[i]) begin
          lead = i;
        end
      end
      normalized = 20'((folded << (21 - lead)) >> 1);
      address = {5'(21 - lead), normalized[19:16]};
      offset = normalized[15:0];
    end

    entry = icdf_table_entry(address);
    value = table_poly(longint'($signed(entry[60:34])),
                       longint'($signed(entry[33:14])),
                       longint'($signed(entry[13:0])),
                       longint'(offset));
    return round_pack_long(~upper, value, -23);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Uniform generator
  // ==========================================================================

  // State is {s1, s2, s3}, s1 in bits [95:64]
  function automatic logic [95:0] taus88_next(input logic [95:0] state);
    logic [31:0] s1;
    logic [31:0] s2;
    logic [31:0] s3;
    logic [31:0] feedback;

    s1 = state[95:64];
    s2 = state[63:32];
    s3 = state[31:0];

    feedback = ((s1 << 13) ^ s1) >> 19;
    s1 = ((s1 & 32'hFFFFFFFE) << 12) ^ feedback;
    feedback = ((s2 << 2) ^ s2) >> 25;
    s2 = ((s2 & 32'hFFFFFFF8) << 4) ^ feedback;
    feedback = ((s3 << 3) ^ s3) >> 11;
    s3 = ((s3 & 32'hFFFFFFF0) << 17) ^ feedback;

    return {s1, s2, s3};
  endfunction

  function automatic logic [31:0] taus88_output(input logic [95:0] state);
    return state[95:64] ^ state[63:32] ^ state[31:0];
  endfunction

  // ==========================================================================
  // Uniform formation
  // ==========================================================================

  // Odd 24-bit integer n to the FP32 value n * 2^-24
  function automatic logic [31:0] odd_to_float(input logic [23:0] odd);
    int lead;
    logic [22:0] mantissa;
    logic [7:0] biased;

    lead = 0;
    for (int i = 0; i < 24; i++) begin
      if (odd[i]) begin
        lead = i;
      end
    end
    mantissa = 23'(odd << (23 - lead));
    biased = 8'(lead + 103);
    return {1'b0, biased, mantissa};
  endfunction

  // Draw bits [8:0] are unused by definition
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] uniform32(input logic [31:0] k);
    return odd_to_float({k[31:9], 1'b1});
  endfunction

  function automatic logic [31:0] one_minus_uniform32(input logic [31:0] k);
    return odd_to_float({~k[31:9], 1'b1});
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Seed mixing
  // ==========================================================================

  function automatic logic [31:0] seed_word(input logic [63:0] seed,
                                            input logic [2:0] lane,
                                            input logic generator,
                                            input logic [1:0] component);
    logic [63:0] index;
    logic [63:0] x;

    index = 64'(lane) * 64'd6 + 64'(generator) * 64'd3 + 64'(component);
    x = seed + (index + 64'd1) * SEED_GOLDEN;
    for (int round = 0; round < 4; round++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
    end
    return (x[31:0] ^ x[63:32]) | 32'h00000010;
  endfunction

endpackage
