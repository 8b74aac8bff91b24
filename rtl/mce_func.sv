// ----------------------------------------------------------------------------
// mce_func.sv   Reciprocal, square root, logarithm and exponential
// ----------------------------------------------------------------------------

module mce_func #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [1:0]           in_op,
  input  logic [31:0]          in_x,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_result,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] OP_RCP  = 2'd0;
  localparam logic [1:0] OP_SQRT = 2'd1;
  localparam logic [1:0] OP_LOG  = 2'd2;
  localparam logic [1:0] OP_EXP  = 2'd3;

  localparam logic [32:0] LOG2E_32 = 33'h171547653;
  localparam logic [31:0] LN2_32   = 32'hB17217F8;
  localparam logic [15:0] THIRD_16 = 16'd21845;

  // Results that bypass the datapath
  localparam logic [2:0] SPECIAL_NONE = 3'd0;
  localparam logic [2:0] SPECIAL_NAN  = 3'd1;
  localparam logic [2:0] SPECIAL_INF  = 3'd2;
  localparam logic [2:0] SPECIAL_ZERO = 3'd3;
  localparam logic [2:0] SPECIAL_ONE  = 3'd4;

  localparam int SCALE_WIDTH = 10;
  localparam int TOTAL_WIDTH = 45;
  localparam int MAG_WIDTH   = 44;

  // ==========================================================================
  // Stage 1: decode, special operands, exponential pre-scale, addresses
  // ==========================================================================

  logic        sign;
  logic [7:0]  biased;
  logic [22:0] fraction;
  logic        x_zero;
  logic        x_inf;
  logic        x_nan;
  logic        is_sqrt;
  logic        is_log;
  logic        is_exp;

  assign sign     = in_x[31];
  assign biased   = in_x[30:23];
  assign fraction = in_x[22:0];

  assign x_zero = biased == 8'd0;
  assign x_inf  = (biased == 8'hFF) && (fraction == 23'd0);
  assign x_nan  = (biased == 8'hFF) && (fraction != 23'd0);

  assign is_sqrt = in_op == OP_SQRT;
  assign is_log  = in_op == OP_LOG;
  assign is_exp  = in_op == OP_EXP;

  // Logarithm near 1, distance |x - 1| in units of 2^-24
  logic        near_one;
  logic        below_one;
  logic [16:0] distance;

  assign near_one  = is_log && (((biased == 8'd127) && (fraction[22:16] == 7'd0))
                             || ((biased == 8'd126) && (fraction[22:16] == 7'h7F)));
  assign below_one = ~biased[0];
  assign distance  = below_one ? (17'd0 - fraction[16:0]) : {fraction[15:0], 1'b0};

  // Special operands
  logic [2:0] special;
  logic       special_sign;

  always_comb begin
    special = SPECIAL_NONE;
    special_sign = 1'b0;
    if (x_nan) begin
      special = SPECIAL_NAN;
    end else begin
      case (in_op)
        OP_RCP: begin
          special_sign = sign;
          if (x_inf) begin
            special = SPECIAL_ZERO;
          end else if (x_zero) begin
            special = SPECIAL_INF;
          end
        end
        OP_SQRT: begin
          special_sign = sign;
          if (x_zero) begin
            special = SPECIAL_ZERO;
          end else if (sign) begin
            special = SPECIAL_NAN;
          end else if (x_inf) begin
            special = SPECIAL_INF;
          end
        end
        OP_LOG: begin
          if (x_zero) begin
            special = SPECIAL_INF;
            special_sign = 1'b1;
          end else if (sign) begin
            special = SPECIAL_NAN;
          end else if (x_inf) begin
            special = SPECIAL_INF;
          end else if ((biased == 8'd127) && (fraction == 23'd0)) begin
            special = SPECIAL_ZERO;
          end
        end
        default: begin
          if (x_zero) begin
            special = SPECIAL_ONE;
          end else if (biased >= 8'd134) begin
            special = sign ? SPECIAL_ZERO : SPECIAL_INF;
          end
        end
      endcase
    end
  end

  // Exponential: x * log2(e), kept from bit 23 up since the scale shift is at least 23
  logic [33:0] exp_product;
  logic        exp_underflow;
  logic [5:0]  exp_shift;

  assign exp_product   = 34'((57'({1'b1, fraction}) * 57'(LOG2E_32)) >> 23);
  assign exp_underflow = biased < 8'd100;
  assign exp_shift     = 6'(8'd133 - biased);

  // Table address of the other operations. An odd unbiased exponent takes
  // the upper half of the square root table, sqrt(2m).
  logic        sqrt_upper;
  logic [6:0]  index;
  logic [15:0] offset;
  logic [33:0] payload;

  always_comb begin
    if (is_sqrt) begin
      index = {sqrt_upper, fraction[22:17]};
      offset = fraction[16:1];
    end else begin
      index = fraction[22:16];
      offset = fraction[15:0];
    end
  end

  assign sqrt_upper = ~biased[0];
  assign payload    = is_exp ? exp_product : {11'd0, index, offset};

  // Result scale, in units of the datapath total
  logic signed [SCALE_WIDTH-1:0] sqrt_unbiased;
  logic signed [SCALE_WIDTH-1:0] sqrt_half;
  logic signed [SCALE_WIDTH-1:0] scale;
  logic signed [8:0]             log_exponent;

  assign sqrt_unbiased = SCALE_WIDTH'(biased) - SCALE_WIDTH'(127) - SCALE_WIDTH'(sqrt_upper);
  assign sqrt_half     = sqrt_unbiased >>> 1;
  assign log_exponent  = 9'(biased) - 9'sd127 + 9'(fraction[22]);

  always_comb begin
    case (in_op)
      OP_RCP:  scale = 10'sd95 - SCALE_WIDTH'(biased);
      OP_SQRT: scale = sqrt_half - 10'sd32;
      OP_LOG:  scale = near_one ? -10'sd50 : -10'sd32;
      default: scale = '0;
    endcase
  end

  // Stage 1 registers
  logic                          s1_valid;
  logic [TAG_WIDTH-1:0]          s1_tag;
  logic [1:0]                    s1_op;
  logic                          s1_sign;
  logic [33:0]                   s1_payload;
  logic                          s1_exp_underflow;
  logic [5:0]                    s1_exp_shift;
  logic signed [SCALE_WIDTH-1:0] s1_scale;
  logic signed [8:0]             s1_log_exponent;
  logic                          s1_near_one;
  logic                          s1_below_one;
  logic [16:0]                   s1_distance;
  logic [2:0]                    s1_special;
  logic                          s1_special_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_tag           <= in_tag;
    s1_op            <= in_op;
    s1_sign          <= sign;
    s1_payload       <= payload;
    s1_exp_underflow <= exp_underflow;
    s1_exp_shift     <= exp_shift;
    s1_scale         <= scale;
    s1_log_exponent  <= log_exponent;
    s1_near_one      <= near_one;
    s1_below_one     <= below_one;
    s1_distance      <= distance;
    s1_special       <= special;
    s1_special_sign  <= special_sign;
  end

  // ==========================================================================
  // Stage 2: exponential fixed point, square of the distance
  // ==========================================================================

  logic [33:0]        exp_magnitude;
  logic [34:3]        exp_fixed;
  logic [6:0]         s2_index_next;
  logic [15:0]        s2_offset_next;
  logic signed [SCALE_WIDTH-1:0] s2_scale_next;
  logic [15:0]        near_square;
  logic [13:0]        distance_eighth;

  assign exp_magnitude = s1_exp_underflow ? 34'd0 : (s1_payload >> s1_exp_shift);

  // Bits [2:0] of the negated magnitude only matter through their carry
  assign exp_fixed     = s1_sign ? (~{1'b0, exp_magnitude[33:3]} + 32'(exp_magnitude[2:0] == 3'd0))
                                 : {1'b0, exp_magnitude[33:3]};

  always_comb begin
    if (s1_op == OP_EXP) begin
      s2_index_next = exp_fixed[25:19];
      s2_offset_next = exp_fixed[18:3];
      s2_scale_next = SCALE_WIDTH'($signed(exp_fixed[34:26])) - 10'sd32;
    end else begin
      s2_index_next = s1_payload[22:16];
      s2_offset_next = s1_payload[15:0];
      s2_scale_next = s1_scale;
    end
  end

  assign distance_eighth = s1_distance[16:3];
  assign near_square     = 16'((28'(distance_eighth) * 28'(distance_eighth)) >> 12);

  // Stage 2 registers
  logic                          s2_valid;
  logic [TAG_WIDTH-1:0]          s2_tag;
  logic [1:0]                    s2_op;
  logic                          s2_sign;
  logic [6:0]                    s2_index;
  logic [15:0]                   s2_offset;
  logic signed [SCALE_WIDTH-1:0] s2_scale;
  logic signed [8:0]             s2_log_exponent;
  logic                          s2_near_one;
  logic                          s2_below_one;
  logic [16:0]                   s2_distance;
  logic [15:0]                   s2_near_square;
  logic [2:0]                    s2_special;
  logic                          s2_special_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_tag          <= s1_tag;
    s2_op           <= s1_op;
    s2_sign         <= s1_sign;
    s2_index        <= s2_index_next;
    s2_offset       <= s2_offset_next;
    s2_scale        <= s2_scale_next;
    s2_log_exponent <= s1_log_exponent;
    s2_near_one     <= s1_near_one;
    s2_below_one    <= s1_below_one;
    s2_distance     <= s1_distance;
    s2_near_square  <= near_square;
    s2_special      <= s1_special;
    s2_special_sign <= s1_special_sign;
  end

  // ==========================================================================
  // Stage 3: coefficient table, square of the offset, series near 1
  // ==========================================================================

  logic signed [29:0] coefficient0;
  logic signed [22:0] coefficient1;
  logic signed [15:0] coefficient2;

  mce_func_table u_table (
    .op    (s2_op),
    .index (s2_index),
    .c0    (coefficient0),
    .c1    (coefficient1),
    .c2    (coefficient2)
  );

  logic [13:0]        offset_quarter;
  logic [15:0]        offset_square;
  logic [10:0]        near_third;
  logic signed [19:0] near_series;

  assign offset_quarter = s2_offset[15:2];
  assign offset_square  = 16'((28'(offset_quarter) * 28'(offset_quarter)) >> 12);

  // Series 1 -+ a/2 + a^2/3 around 2^26, sign of the linear term per side
  assign near_third  = 11'((32'(s2_near_square) * 32'(THIRD_16)) >> 20);
  assign near_series = (s2_below_one ? $signed({2'b00, s2_distance, 1'b0})
                                     : -$signed({2'b00, s2_distance, 1'b0}))
                     + $signed({9'd0, near_third});

  // Near 1 the linear multiplier takes a * series and the base row a * 2^26
  logic signed [22:0] multiplier_x;
  logic        [16:0] multiplier_y;
  logic signed [29:0] base_row;

  assign multiplier_x = s2_near_one ? 23'(near_series) : coefficient1;
  assign multiplier_y = s2_near_one ? s2_distance : {1'b0, s2_offset};
  assign base_row     = s2_near_one ? $signed({3'd0, s2_distance, 10'd0}) : coefficient0;

  // Stage 3 registers
  logic                          s3_valid;
  logic [TAG_WIDTH-1:0]          s3_tag;
  logic [1:0]                    s3_op;
  logic                          s3_sign;
  logic signed [22:0]            s3_multiplier_x;
  logic [16:0]                   s3_multiplier_y;
  logic signed [29:0]            s3_base_row;
  logic signed [15:0]            s3_coefficient2;
  logic [15:0]                   s3_offset_square;
  logic signed [SCALE_WIDTH-1:0] s3_scale;
  logic signed [8:0]             s3_log_exponent;
  logic                          s3_near_one;
  logic                          s3_below_one;
  logic [2:0]                    s3_special;
  logic                          s3_special_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_tag           <= s2_tag;
    s3_op            <= s2_op;
    s3_sign          <= s2_sign;
    s3_multiplier_x  <= multiplier_x;
    s3_multiplier_y  <= multiplier_y;
    s3_base_row      <= base_row;
    s3_coefficient2  <= coefficient2;
    s3_offset_square <= offset_square;
    s3_scale         <= s2_scale;
    s3_log_exponent  <= s2_log_exponent;
    s3_near_one      <= s2_near_one;
    s3_below_one     <= s2_below_one;
    s3_special       <= s2_special;
    s3_special_sign  <= s2_special_sign;
  end

  // ==========================================================================
  // Stage 4: polynomial products, exponent times ln 2
  // ==========================================================================

  logic signed [46:0] linear_term;
  logic signed [15:0] square_high;
  logic signed [40:0] log_scale_term;

  // c0 sits above the floor point, so it joins the linear product exactly
  assign linear_term    = 47'(s3_multiplier_x) * $signed({30'd0, s3_multiplier_y})
                        + (47'(s3_base_row) <<< 16);
  assign square_high    = 16'((32'(s3_coefficient2) * $signed({16'd0, s3_offset_square})) >>> 16);
  assign log_scale_term = ((s3_op == OP_LOG) && !s3_near_one)
                        ? 41'(s3_log_exponent) * $signed({9'd0, LN2_32})
                        : 41'sd0;

  // Stage 4 registers
  logic                          s4_valid;
  logic [TAG_WIDTH-1:0]          s4_tag;
  logic [1:0]                    s4_op;
  logic                          s4_sign;
  logic signed [46:0]            s4_linear_term;
  logic signed [15:0]            s4_square_high;
  logic signed [40:0]            s4_log_scale_term;
  logic signed [SCALE_WIDTH-1:0] s4_scale;
  logic                          s4_near_one;
  logic                          s4_below_one;
  logic [2:0]                    s4_special;
  logic                          s4_special_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_tag            <= s3_tag;
    s4_op             <= s3_op;
    s4_sign           <= s3_sign;
    s4_linear_term    <= linear_term;
    s4_square_high    <= square_high;
    s4_log_scale_term <= log_scale_term;
    s4_scale          <= s3_scale;
    s4_near_one       <= s3_near_one;
    s4_below_one      <= s3_below_one;
    s4_special        <= s3_special;
    s4_special_sign   <= s3_special_sign;
  end

  // ==========================================================================
  // Stage 5: total in units of 2^-32, magnitude and sign
  // ==========================================================================

  logic signed [TOTAL_WIDTH-1:0] row_linear;
  logic signed [TOTAL_WIDTH-1:0] row_square;
  logic signed [TOTAL_WIDTH-1:0] row_scale;
  logic        [TOTAL_WIDTH-1:0] total;
  logic        [MAG_WIDTH-1:0]   total_less_one;
  logic                          negative;
  logic        [MAG_WIDTH-1:0]   magnitude;
  logic                          result_sign;

  // Floors of the products are the plain upper bits, scaled by 16
  always_comb begin
    if (s4_near_one) begin
      row_linear = TOTAL_WIDTH'(s4_linear_term);
      row_square = '0;
      row_scale  = '0;
    end else begin
      row_linear = TOTAL_WIDTH'($signed(s4_linear_term[46:16])) <<< 4;
      row_square = TOTAL_WIDTH'(s4_square_high) <<< 4;
      row_scale  = TOTAL_WIDTH'(s4_log_scale_term);
    end
  end

  // Both sums are formed so a negative total needs no second increment
  assign total          = row_linear + row_square + row_scale;
  assign total_less_one = MAG_WIDTH'(row_linear) + MAG_WIDTH'(row_square) + MAG_WIDTH'(row_scale)
                        - MAG_WIDTH'(1);
  assign negative       = total[TOTAL_WIDTH-1];
  assign magnitude      = negative ? ~total_less_one : total[MAG_WIDTH-1:0];

  always_comb begin
    case (s4_op)
      OP_RCP:  result_sign = s4_sign;
      OP_LOG:  result_sign = s4_near_one ? s4_below_one : negative;
      default: result_sign = 1'b0;
    endcase
  end

  // Stage 5 registers
  logic                          s5_valid;
  logic [TAG_WIDTH-1:0]          s5_tag;
  logic [MAG_WIDTH-1:0]          s5_magnitude;
  logic                          s5_sign;
  logic signed [SCALE_WIDTH-1:0] s5_scale;
  logic [2:0]                    s5_special;
  logic                          s5_special_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_tag          <= s4_tag;
    s5_magnitude    <= magnitude;
    s5_sign         <= result_sign;
    s5_scale        <= s4_scale;
    s5_special      <= s4_special;
    s5_special_sign <= s4_special_sign;
  end

  // ==========================================================================
  // Stage 6: normalize, round to nearest even, range, special override
  // ==========================================================================

  logic [63:0]       count_input;
  logic [63:0]       count_found;
  logic [63:0][5:0]  count_value;
  logic [5:0]        leading_zeros;

  assign count_input = {s5_magnitude, 1'b1, 19'd0};

  always_comb begin
    for (int node = 0; node < 64; node++) begin
      count_found[node] = count_input[63-node];
      count_value[node] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        if (count_found[2*node]) begin
          count_value[node] = count_value[2*node];
        end else begin
          count_value[node] = count_value[2*node+1] | 6'(1 << level);
        end
        count_found[node] = count_found[2*node] | count_found[2*node+1];
      end
    end
  end

  assign leading_zeros = count_value[0];

  logic [MAG_WIDTH-1:0]          normalized;
  logic                          guard;
  logic                          sticky;
  logic                          round_up;
  logic [23:0]                   rounded;
  logic signed [SCALE_WIDTH-1:0] result_exponent;
  logic [31:0]                   result;

  always_comb begin
    normalized = s5_magnitude;
    for (int step = 5; step >= 0; step--) begin
      if (leading_zeros[step]) begin
        normalized = normalized << (1 << step);
      end
    end
  end

  // A carry out of the fraction leaves it zero and moves up one binade
  assign guard           = normalized[19];
  assign sticky          = normalized[18:0] != '0;
  assign round_up        = guard & (sticky | normalized[20]);
  assign rounded         = {1'b0, normalized[42:20]} + 24'(round_up);
  assign result_exponent = s5_scale + 10'sd170 - SCALE_WIDTH'(leading_zeros)
                         + SCALE_WIDTH'(rounded[23]);

  always_comb begin
    case (s5_special)
      SPECIAL_NAN:  result = 32'h7FC00000;
      SPECIAL_INF:  result = {s5_special_sign, 8'hFF, 23'd0};
      SPECIAL_ZERO: result = {s5_special_sign, 31'd0};
      SPECIAL_ONE:  result = 32'h3F800000;
      default: begin
        if (result_exponent >= 10'sd255) begin
          result = {s5_sign, 8'hFF, 23'd0};
        end else if (result_exponent <= 10'sd0) begin
          result = {s5_sign, 31'd0};
        end else begin
          result = {s5_sign, result_exponent[7:0], rounded[22:0]};
        end
      end
    endcase
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_result <= result;
    out_tag    <= s5_tag;
  end

endmodule
