// ----------------------------------------------------------------------------
// mce_model_pkg.sv   Step, lane and job reference model
// ----------------------------------------------------------------------------

package mce_model_pkg;
  import mce_num_pkg::*;

  // ==========================================================================
  // Constants and types
  // ==========================================================================

  localparam logic [31:0] FP_ZERO = 32'h00000000;
  localparam logic [31:0] FP_HALF = 32'h3F000000;
  localparam logic [31:0] FP_ONE  = 32'h3F800000;
  localparam logic [31:0] FP_TQ   = 32'h3FAAAAAB;
  localparam logic [31:0] FP_TMAX = 32'h4B800000;

  localparam int MAX_LANE_PATHS = 1024;
  localparam int LANES          = 8;

  localparam logic [63:0] SUM_SATURATED = 64'hFFFFFFFFFFFFFFFF;

  // Result header flag bits
  localparam int FLAG_REJECTED   = 0;
  localparam int FLAG_PATHS      = 1;
  localparam int FLAG_STEPS      = 2;
  localparam int FLAG_KIND       = 3;
  localparam int FLAG_NO_LANE    = 4;
  localparam int FLAG_SUM_SAT    = 5;
  localparam int FLAG_SQUARE_SAT = 6;
  localparam int FLAG_MARTINGALE = 7;
  localparam int FLAG_INVALID    = 8;

  typedef enum logic [1:0] {
    BRANCH_Q = 2'd0,
    BRANCH_E = 2'd1,
    BRANCH_D = 2'd2
  } branch_t;

  // Coefficient c sits in word c, as in the descriptor
  typedef logic [20:0][31:0] coef_words_t;

  typedef struct packed {
    logic [31:0] ce;
    logic [31:0] m0;
    logic [31:0] s1h;
    logic [31:0] s0h;
    logic [31:0] k2;
    logic [31:0] k3;
    logic [31:0] k4;
    logic [31:0] nhk3;
    logic [31:0] k1h;
    logic [31:0] k0;
    logic [31:0] na;
    logic [31:0] a;
    logic [31:0] m2a;
    logic [31:0] tq;
    logic [31:0] tmax;
  } coefficients_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [13:0] paths;
    logic [15:0] steps;
    logic [63:0] seed;
    logic [3:0]  kind;
    logic [31:0] strike;
    logic [31:0] y0;
    logic [31:0] v0;
  } header_t;

  typedef struct packed {
    logic [31:0] yn;
    logic [31:0] vn;
    branch_t     branch;
    logic        fallback;
    logic        zero_variance;
    logic [31:0] pay;
    logic [31:0] pay2;
  } step_result_t;

  // Index 0 is the first beat on the wire
  typedef logic [1:0][127:0] beat_pair_t;
  typedef logic [3:0][255:0] descriptor_t;
  typedef logic [5:0][31:0]  seed_words_t;

  // ==========================================================================
  // Field tests and comparisons
  // ==========================================================================

  function automatic logic word_is_nan(input logic [31:0] x);
    return (x[30:23] == 8'hFF) && (x[22:0] != 23'd0);
  endfunction

  function automatic logic word_is_inf(input logic [31:0] x);
    return (x[30:23] == 8'hFF) && (x[22:0] == 23'd0);
  endfunction

  // Subnormal encodings count as zero
  function automatic logic word_is_zero(input logic [31:0] x);
    return x[30:23] == 8'h00;
  endfunction

  // Total order key of a non-NaN encoding, with subnormals read as zero
  function automatic longint order_key(input logic [31:0] x);
    if (word_is_zero(x)) begin
      return 0;
    end
    return x[31] ? -longint'(x[30:0]) : longint'(x[30:0]);
  endfunction

  function automatic logic fp_gt(input logic [31:0] x, input logic [31:0] y);
    if (word_is_nan(x) || word_is_nan(y)) begin
      return 1'b0;
    end
    return order_key(x) > order_key(y);
  endfunction

  function automatic logic fp_ge(input logic [31:0] x, input logic [31:0] y);
    if (word_is_nan(x) || word_is_nan(y)) begin
      return 1'b0;
    end
    return order_key(x) >= order_key(y);
  endfunction

  function automatic logic fp_lt(input logic [31:0] x, input logic [31:0] y);
    return fp_gt(y, x);
  endfunction

  function automatic logic fp_le(input logic [31:0] x, input logic [31:0] y);
    return fp_ge(y, x);
  endfunction

  // ==========================================================================
  // Arithmetic units
  // ==========================================================================

  // The units are called through these wrappers, which Verilator keeps as
  // functions of their own. It inlines every other call, and the thirty FMA
  // and ten function-unit calls of a step grew the C++ to 34 MB and the
  // build to two minutes.
  function automatic logic [31:0] fma_unit(input logic [31:0] a,
                                           input logic [31:0] b,
                                           input logic [31:0] c,
                                           input logic negate_product,
                                           input logic negate_addend);
    /*verilator no_inline_task*/
    return fma32(a, b, c, negate_product, negate_addend);
  endfunction

  function automatic logic [31:0] function_unit(input logic [1:0] op, input logic [31:0] x);
    /*verilator no_inline_task*/
    return func32(op, x);
  endfunction

  function automatic logic [31:0] icdf_unit(input logic [31:0] k);
    /*verilator no_inline_task*/
    return icdf32(k);
  endfunction

  // ==========================================================================
  // Descriptor fields
  // ==========================================================================

  function automatic header_t decode_header(input logic [255:0] beat0);
    header_t header;
    header.tag    = beat0[15:0];
    header.paths  = beat0[29:16];
    header.steps  = beat0[47:32];
    header.seed   = beat0[111:48];
    header.kind   = beat0[115:112];
    header.strike = beat0[159:128];
    header.y0     = beat0[191:160];
    header.v0     = beat0[223:192];
    return header;
  endfunction

  function automatic coef_words_t gather_coefficients(input logic [255:0] beat1,
                                                      input logic [255:0] beat2,
                                                      input logic [255:0] beat3);
    coef_words_t words;
    for (int w = 0; w < 7; w++) begin
      words[w]      = beat1[32*w +: 32];
      words[7 + w]  = beat2[32*w +: 32];
      words[14 + w] = beat3[32*w +: 32];
    end
    return words;
  endfunction

  function automatic coefficients_t name_coefficients(input coef_words_t words);
    coefficients_t c;
    c.ce   = words[0];
    c.m0   = words[1];
    c.s1h  = words[2];
    c.s0h  = words[3];
    c.k2   = words[4];
    c.k3   = words[5];
    c.k4   = words[6];
    c.nhk3 = words[7];
    c.k1h  = words[8];
    c.k0   = words[9];
    c.na   = words[10];
    c.a    = words[11];
    c.m2a  = words[12];
    c.tq   = words[14];
    c.tmax = words[15];
    return c;
  endfunction

  // ==========================================================================
  // One QE step
  // ==========================================================================

  // k1 and k2 are the step's draws of generators 0 and 1. Each draw operand
  // is formed only in the branch that reads it, which saves run time and
  // gives the same result.
  function automatic step_result_t qe_step(input logic [31:0] y,
                                           input logic [31:0] v,
                                           input logic [31:0] k1,
                                           input logic [31:0] k2,
                                           input coefficients_t c,
                                           input logic last,
                                           input logic put,
                                           input logic [31:0] strike);
    /*verilator no_inline_task*/
    step_result_t result;
    logic [31:0] m, s2h, g1, h1, m2, rs2h, t;
    logic [31:0] tt, stt, bp, b2, rbp, b, a, zv, bz, bz2, d;
    logic [31:0] rd, ld, q, q2, hc;
    logic [31:0] pd, rpd, rm, omu, romu, omp, p, uu, beta, ratio, l, rbeta, bma;
    logic [31:0] rbma, u1, u2, lu;
    logic [31:0] vn, ha, hb, g2, sg, hu, hv, zx, yn;
    logic [31:0] s, pay;
    logic corrected;

    result = '0;

    // Common rows
    m    = fma_unit(c.ce,   v, c.m0,    1'b0, 1'b0);
    s2h  = fma_unit(c.s1h,  v, c.s0h,   1'b0, 1'b0);
    g1   = fma_unit(c.k3,   v, FP_ZERO, 1'b0, 1'b0);
    h1   = fma_unit(c.nhk3, v, y,       1'b0, 1'b0);
    m2   = fma_unit(m,      m, FP_ZERO, 1'b0, 1'b0);
    rs2h = function_unit(OP_RCP, s2h);
    t    = fma_unit(m2, rs2h, FP_ZERO, 1'b0, 1'b0);

    if (word_is_zero(m2) || word_is_nan(t) || fp_ge(t, c.tmax)) begin
      result.branch = BRANCH_D;
    end else if (fp_ge(t, c.tq)) begin
      result.branch = BRANCH_Q;
    end else begin
      result.branch = BRANCH_E;
    end

    zx = icdf_unit(k2);
    corrected = 1'b1;

    case (result.branch)
      BRANCH_Q: begin
        tt  = fma_unit(t, t, t, 1'b0, 1'b1);
        stt = function_unit(OP_SQRT, tt);
        bp  = fma_unit(t, FP_ONE, stt, 1'b0, 1'b0);
        b2  = fma_unit(bp, FP_ONE, FP_ONE, 1'b0, 1'b1);
        rbp = function_unit(OP_RCP, bp);
        b   = function_unit(OP_SQRT, b2);
        a   = fma_unit(m, rbp, FP_ZERO, 1'b0, 1'b0);
        zv  = icdf_unit(k1);
        bz  = fma_unit(zv, FP_ONE, b, 1'b0, 1'b0);
        bz2 = fma_unit(bz, bz, FP_ZERO, 1'b0, 1'b0);
        vn  = fma_unit(a, bz2, FP_ZERO, 1'b0, 1'b0);
        d   = fma_unit(c.m2a, a, FP_ONE, 1'b0, 1'b0);
        ha  = fma_unit(c.k2, vn, h1, 1'b0, 1'b0);
        g2  = fma_unit(c.k4, vn, g1, 1'b0, 1'b0);
        sg  = function_unit(OP_SQRT, g2);
        corrected = fp_gt(d, FP_ZERO);
        if (corrected) begin
          rd = function_unit(OP_RCP, d);
          ld = function_unit(OP_LOG, d);
          q  = fma_unit(b2, a, FP_ZERO, 1'b0, 1'b0);
          q2 = fma_unit(q, rd, FP_ZERO, 1'b0, 1'b0);
          hb = fma_unit(FP_HALF, ld, ha, 1'b0, 1'b0);
          hc = fma_unit(c.na, q2, hb, 1'b0, 1'b0);
          yn = fma_unit(sg, zx, hc, 1'b0, 1'b0);
        end
      end

      BRANCH_E: begin
        pd    = fma_unit(FP_HALF, t, FP_ONE, 1'b0, 1'b0);
        rpd   = function_unit(OP_RCP, pd);
        rm    = function_unit(OP_RCP, m);
        omp   = fma_unit(t, rpd, FP_ZERO, 1'b0, 1'b0);
        p     = fma_unit(t, rpd, FP_ONE, 1'b1, 1'b0);
        uu    = uniform32(k1);
        beta  = fma_unit(omp, rm, FP_ZERO, 1'b0, 1'b0);
        result.zero_variance = fp_le(uu, p);
        if (result.zero_variance) begin
          vn = FP_ZERO;
        end else begin
          omu   = one_minus_uniform32(k1);
          romu  = function_unit(OP_RCP, omu);
          ratio = fma_unit(omp, romu, FP_ZERO, 1'b0, 1'b0);
          l     = function_unit(OP_LOG, ratio);
          rbeta = function_unit(OP_RCP, beta);
          vn    = fma_unit(l, rbeta, FP_ZERO, 1'b0, 1'b0);
        end
        bma = fma_unit(beta, FP_ONE, c.na, 1'b0, 1'b0);
        ha  = fma_unit(c.k2, vn, h1, 1'b0, 1'b0);
        g2  = fma_unit(c.k4, vn, g1, 1'b0, 1'b0);
        sg  = function_unit(OP_SQRT, g2);
        corrected = fp_gt(bma, FP_ZERO);
        if (corrected) begin
          rbma = function_unit(OP_RCP, bma);
          u1   = fma_unit(omp, rbma, FP_ZERO, 1'b0, 1'b0);
          u2   = fma_unit(c.a, u1, FP_ONE, 1'b0, 1'b0);
          lu   = function_unit(OP_LOG, u2);
          hb   = fma_unit(lu, FP_ONE, ha, 1'b1, 1'b0);
          yn   = fma_unit(sg, zx, hb, 1'b0, 1'b0);
        end
      end

      default: begin
        vn = fma_unit(m, FP_ONE, FP_ZERO, 1'b0, 1'b0);
        ha = fma_unit(c.k2, vn, h1, 1'b0, 1'b0);
        hb = fma_unit(c.na, vn, ha, 1'b0, 1'b0);
        g2 = fma_unit(c.k4, vn, g1, 1'b0, 1'b0);
        sg = function_unit(OP_SQRT, g2);
        yn = fma_unit(sg, zx, hb, 1'b0, 1'b0);
      end
    endcase

    // Uncorrected drift of QF and EF
    if (!corrected) begin
      hu = fma_unit(c.k1h, v, ha, 1'b0, 1'b0);
      hv = fma_unit(c.k0, FP_ONE, hu, 1'b0, 1'b0);
      yn = fma_unit(sg, zx, hv, 1'b0, 1'b0);
      result.fallback = 1'b1;
    end

    result.yn = yn;
    result.vn = vn;

    // Payoff of the last step
    if (last) begin
      s   = function_unit(OP_EXP, yn);
      pay = fma_unit(s, FP_ONE, strike, put, !put);
      if (fp_lt(pay, FP_ZERO)) begin
        pay = FP_ZERO;
      end
      result.pay  = pay;
      result.pay2 = fma_unit(pay, pay, FP_ZERO, 1'b0, 1'b0);
    end
    return result;
  endfunction

  // ==========================================================================
  // Payoff accumulation
  // ==========================================================================

  // floor(x * 2^32) of a non-negative encoding, all ones from 2^32 up.
  // Bit 64 of the result marks saturation.
  function automatic logic [64:0] to_fixed(input logic [31:0] x);
    logic [63:0] mantissa;
    int exponent;
    if (word_is_zero(x) || word_is_nan(x) || x[31]) begin
      return '0;
    end
    exponent = int'(x[30:23]);
    if (exponent >= 159) begin
      return {1'b1, SUM_SATURATED};
    end
    mantissa = {40'd0, 1'b1, x[22:0]};
    if (exponent >= 118) begin
      return {1'b0, mantissa << (exponent - 118)};
    end
    if (118 - exponent >= 24) begin
      return '0;
    end
    return {1'b0, mantissa >> (118 - exponent)};
  endfunction

  // Bit 64 of the result marks saturation
  function automatic logic [64:0] add_saturating(input logic [63:0] x, input logic [63:0] y);
    logic [64:0] sum;
    sum = {1'b0, x} + {1'b0, y};
    if (sum[64]) begin
      return {1'b1, SUM_SATURATED};
    end
    return sum;
  endfunction

  // ==========================================================================
  // Lane
  // ==========================================================================

  // Runs a lane's paths in the start order of the sequencer and returns its
  // two reduction beats. A lane with no path returns zero beats. With an
  // open trace file, one line per step index lists each path's branch as
  // Q, E or D, in lower case where the drift was left uncorrected.
  function automatic beat_pair_t model_lane(input header_t header,
                                            input coef_words_t words,
                                            input seed_words_t seeds,
                                            input int unsigned path_count,
                                            input int trace_file = 0);
    /*verilator no_inline_task*/
    coefficients_t c;
    logic [31:0] y_state [MAX_LANE_PATHS];
    logic [31:0] v_state [MAX_LANE_PATHS];
    logic [95:0] variance_generator;
    logic [95:0] price_generator;
    logic [31:0] k1;
    logic [31:0] k2;
    logic [31:0] y;
    logic [31:0] v;
    logic last;
    logic put;
    step_result_t step;
    logic [64:0] fixed;
    logic [64:0] total;
    logic [63:0] payoff_sum;
    logic [63:0] square_sum;
    logic payoff_saturated;
    logic square_saturated;
    logic martingale;
    logic [31:0] quad_count;
    logic [31:0] exp_count;
    logic [10:0] invalid_count;
    beat_pair_t beats;

    beats = '0;
    if (path_count > MAX_LANE_PATHS) begin
      $fatal(1, "model_lane: %0d paths, a lane holds at most %0d", path_count, MAX_LANE_PATHS);
    end
    if (path_count == 0 || header.steps == 0) begin
      return beats;
    end

    c = name_coefficients(words);
    put = header.kind[0];
    variance_generator = {seeds[0], seeds[1], seeds[2]};
    price_generator    = {seeds[3], seeds[4], seeds[5]};
    payoff_sum = '0;
    square_sum = '0;
    payoff_saturated = 1'b0;
    square_saturated = 1'b0;
    martingale = 1'b0;
    quad_count = '0;
    exp_count = '0;
    invalid_count = '0;

    for (int step_index = 0; step_index < int'(header.steps); step_index++) begin
      last = (step_index == int'(header.steps) - 1);
      for (int path = 0; path < int'(path_count); path++) begin
        variance_generator = taus88_next(variance_generator);
        price_generator    = taus88_next(price_generator);
        k1 = taus88_output(variance_generator);
        k2 = taus88_output(price_generator);

        if (step_index == 0) begin
          y = header.y0;
          v = header.v0;
        end else begin
          y = y_state[path];
          v = v_state[path];
        end

        step = qe_step(y, v, k1, k2, c, last, put, header.strike);
        y_state[path] = step.yn;
        v_state[path] = step.vn;

        if (step.branch == BRANCH_E) begin
          exp_count = exp_count + 1;
        end else begin
          quad_count = quad_count + 1;
        end
        martingale = martingale | step.fallback;

        if (trace_file != 0) begin
          case (step.branch)
            BRANCH_Q: $fwrite(trace_file, "%s", step.fallback ? "q" : "Q");
            BRANCH_E: $fwrite(trace_file, "%s", step.fallback ? "e" : "E");
            default:  $fwrite(trace_file, "D");
          endcase
          if (path == int'(path_count) - 1) begin
            $fwrite(trace_file, "\n");
          end
        end

        if (last) begin
          if (word_is_nan(step.pay) || word_is_inf(step.pay)) begin
            invalid_count = invalid_count + 1;
          end else begin
            fixed = to_fixed(step.pay);
            total = add_saturating(payoff_sum, fixed[63:0]);
            payoff_sum = total[63:0];
            payoff_saturated = payoff_saturated | fixed[64] | total[64];

            fixed = to_fixed(step.pay2);
            total = add_saturating(square_sum, fixed[63:0]);
            square_sum = total[63:0];
            square_saturated = square_saturated | fixed[64] | total[64];
          end
        end
      end
    end

    beats[0] = {square_sum, payoff_sum};
    beats[1][31:0]  = quad_count;
    beats[1][63:32] = exp_count;
    beats[1][74:64] = invalid_count;
    beats[1][80]    = payoff_saturated;
    beats[1][81]    = square_saturated;
    beats[1][82]    = martingale;
    return beats;
  endfunction

  // ==========================================================================
  // Job
  // ==========================================================================

  function automatic seed_words_t lane_seeds(input logic [63:0] seed, input int lane);
    seed_words_t words;
    for (int generator = 0; generator < 2; generator++) begin
      for (int component = 0; component < 3; component++) begin
        words[3*generator + component] = seed_word(seed, 3'(lane), 1'(generator), 2'(component));
      end
    end
    return words;
  endfunction

  // Paths of the j-th of n enabled lanes under p -> p mod n
  function automatic int unsigned lane_path_count(input int unsigned paths,
                                                  input int unsigned rank,
                                                  input int unsigned enabled);
    return paths / enabled + ((rank < paths % enabled) ? 1 : 0);
  endfunction

  function automatic beat_pair_t model_job(input logic [255:0] beat0,
                                           input logic [255:0] beat1,
                                           input logic [255:0] beat2,
                                           input logic [255:0] beat3,
                                           input logic [7:0] lane_mask);
    /*verilator no_inline_task*/
    header_t header;
    coef_words_t words;
    int unsigned enabled;
    int unsigned rank;
    int unsigned count;
    logic [15:0] flags;
    beat_pair_t lane_beats;
    beat_pair_t result;
    logic [64:0] total;
    logic [63:0] payoff_sum;
    logic [63:0] square_sum;
    logic [31:0] quad_count;
    logic [31:0] exp_count;
    logic [13:0] invalid_count;

    header = decode_header(beat0);
    words = gather_coefficients(beat1, beat2, beat3);
    enabled = $countones(lane_mask);

    // Checks
    flags = '0;
    flags[FLAG_NO_LANE] = (enabled == 0);
    flags[FLAG_PATHS]   = (header.paths == 0) || (int'(header.paths) > MAX_LANE_PATHS * int'(enabled));
    flags[FLAG_STEPS]   = (header.steps == 0);
    flags[FLAG_KIND]    = (header.kind > 4'd1);
    flags[FLAG_REJECTED] = |flags[4:1];

    payoff_sum = '0;
    square_sum = '0;
    quad_count = '0;
    exp_count = '0;
    invalid_count = '0;

    // Lanes that take part
    if (!flags[FLAG_REJECTED]) begin
      rank = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_mask[lane]) begin
          count = lane_path_count(int'(header.paths), rank, enabled);
          rank++;
          if (count != 0) begin
            lane_beats = model_lane(header, words, lane_seeds(header.seed, lane), count);

            total = add_saturating(payoff_sum, lane_beats[0][63:0]);
            payoff_sum = total[63:0];
            flags[FLAG_SUM_SAT] = flags[FLAG_SUM_SAT] | total[64] | lane_beats[1][80];

            total = add_saturating(square_sum, lane_beats[0][127:64]);
            square_sum = total[63:0];
            flags[FLAG_SQUARE_SAT] = flags[FLAG_SQUARE_SAT] | total[64] | lane_beats[1][81];

            flags[FLAG_MARTINGALE] = flags[FLAG_MARTINGALE] | lane_beats[1][82];
            quad_count = quad_count + lane_beats[1][31:0];
            exp_count = exp_count + lane_beats[1][63:32];
            invalid_count = invalid_count + 14'(lane_beats[1][74:64]);
          end
        end
      end
      flags[FLAG_INVALID] = (invalid_count != 0);
    end

    result = '0;
    result[0][15:0]   = header.tag;
    result[0][29:16]  = header.paths;
    result[0][47:32]  = flags;
    result[0][61:48]  = invalid_count;
    result[0][95:64]  = quad_count;
    result[0][127:96] = exp_count;
    result[1] = {square_sum, payoff_sum};
    return result;
  endfunction

  // ==========================================================================
  // Host derivation
  // ==========================================================================

  // Double to FP32 with round to nearest even, subnormals kept as IEEE does.
  // Done on the bits because a shortreal cast is not portable across
  // simulators.
  function automatic logic [31:0] real_to_fp32(input real x);
    logic [63:0] bits;
    logic [63:0] mantissa;
    logic [63:0] kept;
    logic [63:0] rest;
    logic [63:0] half;
    logic [63:0] encoded;
    int exponent;
    int shift;

    bits = $realtobits(x);
    if (bits[62:52] == 11'h7FF) begin
      return (bits[51:0] != '0) ? 32'h7FC00000 : {bits[63], 8'hFF, 23'd0};
    end
    if (bits[62:52] == 11'd0) begin
      return {bits[63], 31'd0};
    end

    mantissa = {11'd0, 1'b1, bits[51:0]};
    exponent = int'(bits[62:52]) - 1023;
    shift = 29;
    if (exponent < -126) begin
      shift = 29 + (-126 - exponent);
    end
    if (shift > 60) begin
      return {bits[63], 31'd0};
    end

    kept = mantissa >> shift;
    rest = mantissa & ((64'd1 << shift) - 64'd1);
    half = 64'd1 << (shift - 1);
    if (rest > half || (rest == half && kept[0])) begin
      kept = kept + 64'd1;
    end

    // A carry out of the mantissa moves into the exponent field by itself
    if (exponent >= -126) begin
      encoded = (64'(exponent + 126) << 23) + kept;
    end else begin
      encoded = kept;
    end
    if (encoded >= 64'h7F800000) begin
      return {bits[63], 8'hFF, 23'd0};
    end
    return {bits[63], encoded[30:0]};
  endfunction

  function automatic coef_words_t host_coefficients(input real kappa,
                                                    input real theta,
                                                    input real xi,
                                                    input real rho,
                                                    input real dt);
    real ce, one_minus_ce, over_kappa, rho_used, rho_over_xi;
    real k0, k1, k2, k3, k4, big_a;
    coef_words_t words;

    ce = $exp(-kappa * dt);
    one_minus_ce = 1.0 - ce;
    over_kappa = (kappa == 0.0) ? dt : one_minus_ce / kappa;

    // With xi = 0 the variance is deterministic and rho / xi undefined, so
    // the correlation is dropped from every constant
    rho_used    = (xi == 0.0) ? 0.0 : rho;
    rho_over_xi = (xi == 0.0) ? 0.0 : rho / xi;

    k0    = (xi == 0.0) ? 0.0 : -rho * kappa * theta * dt / xi;
    k1    = 0.5 * dt * (kappa * rho_over_xi - 0.5) - rho_over_xi;
    k2    = 0.5 * dt * (kappa * rho_over_xi - 0.5) + rho_over_xi;
    k3    = 0.5 * dt * (1.0 - rho_used * rho_used);
    k4    = 0.5 * dt * (1.0 - rho_used * rho_used);
    big_a = k2 + k4 / 2.0;

    words = '0;
    words[0]  = real_to_fp32(ce);
    words[1]  = real_to_fp32(theta * one_minus_ce);
    words[2]  = real_to_fp32(xi * xi * ce * over_kappa / 2.0);
    words[3]  = real_to_fp32(theta * xi * xi * one_minus_ce * over_kappa / 4.0);
    words[4]  = real_to_fp32(k2);
    words[5]  = real_to_fp32(k3);
    words[6]  = real_to_fp32(k4);
    words[7]  = real_to_fp32(-k3 / 2.0);
    words[8]  = real_to_fp32(k1 + k3 / 2.0);
    words[9]  = real_to_fp32(k0);
    words[10] = real_to_fp32(-big_a);
    words[11] = real_to_fp32(big_a);
    words[12] = real_to_fp32(-2.0 * big_a);
    words[14] = FP_TQ;
    words[15] = FP_TMAX;
    return words;
  endfunction

  // Four descriptor beats with their index bits
  function automatic descriptor_t pack_descriptor(input logic [15:0] tag,
                                                  input logic [13:0] paths,
                                                  input logic [15:0] steps,
                                                  input logic [63:0] seed,
                                                  input logic [3:0] kind,
                                                  input logic [31:0] strike,
                                                  input logic [31:0] y0,
                                                  input logic [31:0] v0,
                                                  input coef_words_t words);
    descriptor_t beats;
    beats = '0;
    beats[0][15:0]    = tag;
    beats[0][29:16]   = paths;
    beats[0][47:32]   = steps;
    beats[0][111:48]  = seed;
    beats[0][115:112] = kind;
    beats[0][159:128] = strike;
    beats[0][191:160] = y0;
    beats[0][223:192] = v0;
    for (int b = 1; b < 4; b++) begin
      for (int w = 0; w < 7; w++) begin
        beats[b][32*w +: 32] = words[7*(b-1) + w];
      end
      beats[b][255:254] = 2'(b);
    end
    return beats;
  endfunction

endpackage
