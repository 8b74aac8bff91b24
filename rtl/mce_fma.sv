// ----------------------------------------------------------------------------
// mce_fma.sv   FP32 fused multiply-add pipe
// ----------------------------------------------------------------------------

module mce_fma #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  input  logic [31:0]          in_c,
  input  logic                 in_negate_product,
  input  logic                 in_negate_addend,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_result,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // Window bit 0 sits one bit below the product LSB and also collects the
  // sticky OR of addend bits shifted past it. Bit 75 is the sign.
  localparam int BOOTH_ROWS  = 13;
  localparam int ROW_WIDTH   = 50;
  localparam int SUM_WIDTH   = 76;
  localparam int MAG_WIDTH   = 75;
  localparam int COUNT_WIDTH = 7;
  localparam int EXP_WIDTH   = 10;

  // Every Booth row carries +2^25 so that it stays non-negative. Product and
  // offsets stay below 2^50, so the rows compress without wrap in 50 bits.
  // The offset is taken off in stage 2, scaled to the window.
  localparam logic [ROW_WIDTH-1:0] BOOTH_OFFSET       = {1'b1, {12{2'b01}}, 25'd0};
  localparam logic [SUM_WIDTH-1:0] PRODUCT_CORRECTION = -SUM_WIDTH'({BOOTH_OFFSET, 1'b0});

  // Unshifted addend lies at window bits [74:51]
  localparam logic signed [EXP_WIDTH-1:0] SHIFT_BIAS    = 10'sd100;
  localparam logic signed [EXP_WIDTH-1:0] PRODUCT_BIAS  = 10'sd174;
  localparam logic signed [EXP_WIDTH-1:0] ADDEND_BIAS   = 10'sd74;
  localparam logic        [7:0]           STICKY_OFFSET = 8'd51;

  // ==========================================================================
  // Stage 1: unpack, specials, Booth rows, compression, addend alignment
  // ==========================================================================

  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [7:0]  exp_c;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic        product_sign;
  logic        addend_sign;
  logic        product_zero;
  logic        product_inf;
  logic        result_invalid;
  logic        result_infinite;
  logic        infinite_sign;

  assign exp_a = in_a[30:23];
  assign exp_b = in_b[30:23];
  assign exp_c = in_c[30:23];

  assign a_zero = exp_a == 8'd0;
  assign b_zero = exp_b == 8'd0;
  assign c_zero = exp_c == 8'd0;
  assign a_inf  = (exp_a == 8'hFF) && (in_a[22:0] == 23'd0);
  assign b_inf  = (exp_b == 8'hFF) && (in_b[22:0] == 23'd0);
  assign c_inf  = (exp_c == 8'hFF) && (in_c[22:0] == 23'd0);
  assign a_nan  = (exp_a == 8'hFF) && (in_a[22:0] != 23'd0);
  assign b_nan  = (exp_b == 8'hFF) && (in_b[22:0] != 23'd0);
  assign c_nan  = (exp_c == 8'hFF) && (in_c[22:0] != 23'd0);

  assign product_sign = in_a[31] ^ in_b[31] ^ in_negate_product;
  assign addend_sign  = in_c[31] ^ in_negate_addend;
  assign product_zero = a_zero | b_zero;
  assign product_inf  = a_inf | b_inf;

  // Special operands
  assign result_invalid = a_nan | b_nan | c_nan
                        | (product_inf & product_zero)
                        | (product_inf & c_inf & (product_sign != addend_sign));
  assign result_infinite = product_inf | c_inf;
  assign infinite_sign   = product_inf ? product_sign : addend_sign;

  // A zero sum is -0 only for two negative zeros. An exact cancellation has
  // terms of opposite sign, so the same AND gives its +0.
  logic zero_sign;

  assign zero_sign = product_sign & addend_sign;

  // Significands, zeroed for zero operands so the datapath adds exact zeros
  logic [23:0] multiplicand;
  logic [23:0] multiplier;
  logic [23:0] addend_significand;

  assign multiplicand       = product_zero ? 24'd0 : {1'b1, in_a[22:0]};
  assign multiplier         = {1'b1, in_b[22:0]};
  assign addend_significand = c_zero ? 24'd0 : {1'b1, in_c[22:0]};

  // Booth radix-4 rows
  logic [26:0]                            multiplier_padded;
  logic [BOOTH_ROWS-1:0]                  booth_negative;
  logic [BOOTH_ROWS-1:0][24:0]            booth_select;
  logic [BOOTH_ROWS-1:0][ROW_WIDTH-1:0]   booth_row;

  assign multiplier_padded = {2'b00, multiplier, 1'b0};

  always_comb begin
    for (int row = 0; row < BOOTH_ROWS; row++) begin
      logic [2:0] triplet;
      logic       one;
      logic       two;

      triplet = multiplier_padded[2*row +: 3];
      one = triplet[1] ^ triplet[0];
      two = (triplet == 3'b011) || (triplet == 3'b100);
      booth_negative[row] = triplet[2];

      booth_select[row] = ({25{one}} & {1'b0, multiplicand})
                        | ({25{two}} & {multiplicand, 1'b0});
      booth_select[row] = booth_select[row] ^ {25{booth_negative[row]}};

      booth_row[row] = ROW_WIDTH'({~booth_negative[row], booth_select[row]}) << (2 * row);
      if (row > 0) begin
        booth_row[row][2*row-2] = booth_negative[row-1];
      end
    end
  end

  // Row compression, 13 to 2 in five levels of 3:2
  logic [8:0][ROW_WIDTH-1:0] level1;
  logic [5:0][ROW_WIDTH-1:0] level2;
  logic [3:0][ROW_WIDTH-1:0] level3;
  logic [2:0][ROW_WIDTH-1:0] level4;
  logic [1:0][ROW_WIDTH-1:0] level5;

  function automatic logic [ROW_WIDTH-1:0] csa_sum(input logic [ROW_WIDTH-1:0] x,
                                                   input logic [ROW_WIDTH-1:0] y,
                                                   input logic [ROW_WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [ROW_WIDTH-1:0] csa_carry(input logic [ROW_WIDTH-1:0] x,
                                                     input logic [ROW_WIDTH-1:0] y,
                                                     input logic [ROW_WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      level1[2*group]   = csa_sum(booth_row[3*group], booth_row[3*group+1], booth_row[3*group+2]);
      level1[2*group+1] = csa_carry(booth_row[3*group], booth_row[3*group+1], booth_row[3*group+2]);
    end
    level1[8] = booth_row[12];

    for (int group = 0; group < 3; group++) begin
      level2[2*group]   = csa_sum(level1[3*group], level1[3*group+1], level1[3*group+2]);
      level2[2*group+1] = csa_carry(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end

    for (int group = 0; group < 2; group++) begin
      level3[2*group]   = csa_sum(level2[3*group], level2[3*group+1], level2[3*group+2]);
      level3[2*group+1] = csa_carry(level2[3*group], level2[3*group+1], level2[3*group+2]);
    end

    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
  end

  // Alignment shift, sh = ea + eb - ec - 100
  logic signed [EXP_WIDTH-1:0] shift_raw;
  logic                        addend_above;
  logic [6:0]                  shift_amount;
  logic [MAG_WIDTH-1:0]        addend_shifted;
  logic [4:0]                  addend_trailing;
  logic                        addend_sticky;
  logic signed [EXP_WIDTH-1:0] base_exponent;

  assign shift_raw = EXP_WIDTH'(exp_a) + EXP_WIDTH'(exp_b) - EXP_WIDTH'(exp_c) - SHIFT_BIAS;

  // Addend above the window: clamp, the product then only acts as sticky
  assign addend_above = product_zero | (shift_raw < 0);

  always_comb begin
    if (addend_above) begin
      shift_amount = 7'd0;
    end else if (shift_raw[EXP_WIDTH-2:7] != '0) begin
      shift_amount = 7'd127;
    end else begin
      shift_amount = shift_raw[6:0];
    end
  end

  always_comb begin
    addend_trailing = 5'd0;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      if (addend_significand[bit_index]) begin
        addend_trailing = 5'(bit_index);
      end
    end
  end

  assign addend_shifted = {addend_significand, 51'd0} >> shift_amount;
  assign addend_sticky  = ~c_zero & ({1'b0, shift_amount} > (8'(addend_trailing) + STICKY_OFFSET));

  always_comb begin
    if (addend_above && !c_zero) begin
      base_exponent = EXP_WIDTH'(exp_c) - ADDEND_BIAS;
    end else begin
      base_exponent = EXP_WIDTH'(exp_a) + EXP_WIDTH'(exp_b) - PRODUCT_BIAS;
    end
  end

  // Stage 1 registers
  logic                        s1_valid;
  logic [TAG_WIDTH-1:0]        s1_tag;
  logic [ROW_WIDTH-1:0]        s1_row_sum;
  logic [ROW_WIDTH-1:0]        s1_row_carry;
  logic [MAG_WIDTH-1:0]        s1_addend;
  logic                        s1_subtract;
  logic                        s1_product_sign;
  logic signed [EXP_WIDTH-1:0] s1_base_exponent;
  logic                        s1_invalid;
  logic                        s1_infinite;
  logic                        s1_infinite_sign;
  logic                        s1_zero_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_tag           <= in_tag;
    s1_row_sum       <= level5[0];
    s1_row_carry     <= level5[1];
    s1_addend        <= {addend_shifted[MAG_WIDTH-1:1], addend_shifted[0] | addend_sticky};
    s1_subtract      <= product_sign ^ addend_sign;
    s1_product_sign  <= product_sign;
    s1_base_exponent <= base_exponent;
    s1_invalid       <= result_invalid;
    s1_infinite      <= result_infinite;
    s1_infinite_sign <= infinite_sign;
    s1_zero_sign     <= zero_sign;
  end

  // ==========================================================================
  // Stage 2: offset and addend into the rows, carry-propagate add, magnitude
  // ==========================================================================

  logic [SUM_WIDTH-1:0] term_sum;
  logic [SUM_WIDTH-1:0] term_carry;
  logic [SUM_WIDTH-1:0] term_addend;
  logic [SUM_WIDTH-1:0] merge_sum;
  logic [SUM_WIDTH-1:0] merge_carry;
  logic [SUM_WIDTH-1:0] final_sum;
  logic [SUM_WIDTH-1:0] final_carry;
  logic [SUM_WIDTH-1:0] difference;
  logic [MAG_WIDTH-1:0] difference_less_one;
  logic [MAG_WIDTH-1:0] magnitude;
  logic                 negative;

  assign term_sum    = {SUM_WIDTH'(s1_row_sum)} << 1;
  assign term_carry  = {SUM_WIDTH'(s1_row_carry)} << 1;
  assign term_addend = {1'b0, s1_addend} ^ {SUM_WIDTH{s1_subtract}};

  assign merge_sum   = term_sum ^ term_carry ^ PRODUCT_CORRECTION;
  assign merge_carry = ((term_sum & term_carry)
                     | (term_sum & PRODUCT_CORRECTION)
                     | (term_carry & PRODUCT_CORRECTION)) << 1;

  assign final_sum   = merge_sum ^ merge_carry ^ term_addend;
  assign final_carry = ((merge_sum & merge_carry)
                     | (merge_sum & term_addend)
                     | (merge_carry & term_addend)) << 1;

  // Both sums are formed so a negative difference needs no second increment
  assign difference          = final_sum + final_carry + SUM_WIDTH'(s1_subtract);
  assign difference_less_one = final_sum[MAG_WIDTH-1:0] + final_carry[MAG_WIDTH-1:0];
  assign negative            = difference[SUM_WIDTH-1];
  assign magnitude           = negative ? ~difference_less_one : difference[MAG_WIDTH-1:0];

  // Stage 2 registers
  logic                        s2_valid;
  logic [TAG_WIDTH-1:0]        s2_tag;
  logic [MAG_WIDTH-1:0]        s2_magnitude;
  logic                        s2_sign;
  logic signed [EXP_WIDTH-1:0] s2_base_exponent;
  logic                        s2_invalid;
  logic                        s2_infinite;
  logic                        s2_infinite_sign;
  logic                        s2_zero_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_tag           <= s1_tag;
    s2_magnitude     <= magnitude;
    s2_sign          <= s1_product_sign ^ negative;
    s2_base_exponent <= s1_base_exponent;
    s2_invalid       <= s1_invalid;
    s2_infinite      <= s1_infinite;
    s2_infinite_sign <= s1_infinite_sign;
    s2_zero_sign     <= s1_zero_sign;
  end

  // ==========================================================================
  // Stage 3: leading-zero count and normalization
  // ==========================================================================

  // Count tree over 128 bits. A one below the magnitude stops the count at 75
  // for a zero magnitude.
  logic [127:0]                       count_input;
  logic [127:0]                       count_found;
  logic [127:0][COUNT_WIDTH-1:0]      count_value;
  logic [COUNT_WIDTH-1:0]             leading_zeros;

  assign count_input = {s2_magnitude, 1'b1, 52'd0};

  always_comb begin
    for (int node = 0; node < 128; node++) begin
      count_found[node] = count_input[127-node];
      count_value[node] = '0;
    end
    for (int level = 0; level < COUNT_WIDTH; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        if (count_found[2*node]) begin
          count_value[node] = count_value[2*node];
        end else begin
          count_value[node] = count_value[2*node+1] | COUNT_WIDTH'(1 << level);
        end
        count_found[node] = count_found[2*node] | count_found[2*node+1];
      end
    end
  end

  assign leading_zeros = count_value[0];

  // Left shift, coarse steps first since the high count bits settle first
  logic [MAG_WIDTH-1:0]        normalized;
  logic signed [EXP_WIDTH-1:0] exponent;

  always_comb begin
    normalized = s2_magnitude;
    for (int step = COUNT_WIDTH - 1; step >= 0; step--) begin
      if (leading_zeros[step]) begin
        normalized = normalized << (1 << step);
      end
    end
  end

  assign exponent = s2_base_exponent + EXP_WIDTH'(MAG_WIDTH - 1) - EXP_WIDTH'(leading_zeros);

  // Stage 3 registers
  logic                        s3_valid;
  logic [TAG_WIDTH-1:0]        s3_tag;
  logic [22:0]                 s3_fraction;
  logic                        s3_guard;
  logic                        s3_sticky;
  logic signed [EXP_WIDTH-1:0] s3_exponent;
  logic                        s3_sign;
  logic                        s3_zero;
  logic                        s3_invalid;
  logic                        s3_infinite;
  logic                        s3_infinite_sign;
  logic                        s3_zero_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_tag           <= s2_tag;
    s3_fraction      <= normalized[73:51];
    s3_guard         <= normalized[50];
    s3_sticky        <= normalized[49:0] != '0;
    s3_exponent      <= exponent;
    s3_sign          <= s2_sign;
    s3_zero          <= ~normalized[74];
    s3_invalid       <= s2_invalid;
    s3_infinite      <= s2_infinite;
    s3_infinite_sign <= s2_infinite_sign;
    s3_zero_sign     <= s2_zero_sign;
  end

  // ==========================================================================
  // Stage 4: round to nearest even, exponent range, special override
  // ==========================================================================

  logic                        round_up;
  logic [23:0]                 rounded;
  logic signed [EXP_WIDTH-1:0] final_exponent;
  logic [31:0]                 result;

  // A carry out of the fraction leaves it zero and moves up one binade
  assign round_up       = s3_guard & (s3_sticky | s3_fraction[0]);
  assign rounded        = {1'b0, s3_fraction} + 24'(round_up);
  assign final_exponent = s3_exponent + EXP_WIDTH'(rounded[23]);

  always_comb begin
    if (s3_invalid) begin
      result = 32'h7FC00000;
    end else if (s3_infinite) begin
      result = {s3_infinite_sign, 8'hFF, 23'd0};
    end else if (s3_zero) begin
      result = {s3_zero_sign, 31'd0};
    end else if (final_exponent >= 10'sd255) begin
      result = {s3_sign, 8'hFF, 23'd0};
    end else if (final_exponent <= 10'sd0) begin
      result = {s3_sign, 31'd0};
    end else begin
      result = {s3_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_result <= result;
    out_tag    <= s3_tag;
  end

endmodule
