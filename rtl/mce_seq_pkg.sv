// ----------------------------------------------------------------------------
// mce_seq_pkg.sv   Step program and operand store layout
// ----------------------------------------------------------------------------

package mce_seq_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int SLOTS     = 8;
  localparam int SLOT_BITS = 3;
  localparam int F_OPS     = 23;
  localparam int U_OPS     = 10;
  localparam int DEP_BITS  = F_OPS + U_OPS;
  localparam int F_BITS    = 5;
  localparam int U_BITS    = 4;

  // ==========================================================================
  // Operand store words of a slot
  // ==========================================================================

  // R0 to R5, Y, UU and OMU take results, and V and ZX are only loaded at
  // the start of a step. Y starts as the state and ends as yn, UU and OMU
  // start as draws, and R5 holds zv until vn is written over it.
  localparam int WORDS          = 11;
  localparam int WRITABLE_WORDS = 9;

  localparam logic [3:0] W_R0   = 4'd0;
  localparam logic [3:0] W_R1   = 4'd1;
  localparam logic [3:0] W_R2   = 4'd2;
  localparam logic [3:0] W_R3   = 4'd3;
  localparam logic [3:0] W_R4   = 4'd4;
  localparam logic [3:0] W_R5   = 4'd5;
  localparam logic [3:0] W_Y    = 4'd6;
  localparam logic [3:0] W_UU   = 4'd7;
  localparam logic [3:0] W_OMU  = 4'd8;
  localparam logic [3:0] W_V    = 4'd9;
  localparam logic [3:0] W_ZX   = 4'd10;
  localparam logic [3:0] W_NONE = 4'd15;

  // ==========================================================================
  // Field codes
  // ==========================================================================

  localparam logic [1:0] BR_Q = 2'd0;
  localparam logic [1:0] BR_E = 2'd1;
  localparam logic [1:0] BR_D = 2'd2;

  // FMA operand a
  localparam logic [1:0] A_REG  = 2'd0;
  localparam logic [1:0] A_COEF = 2'd1;
  localparam logic [1:0] A_HALF = 2'd2;
  localparam logic [1:0] A_ONE  = 2'd3;

  // FMA operand b
  localparam logic B_WORD = 1'b0;
  localparam logic B_ONE  = 1'b1;

  // FMA operand c, from the a or b read port, Y, the second coefficient or a constant
  localparam logic [2:0] C_ZERO = 3'd0;
  localparam logic [2:0] C_ONE  = 3'd1;
  localparam logic [2:0] C_A    = 3'd2;
  localparam logic [2:0] C_B    = 3'd3;
  localparam logic [2:0] C_Y    = 3'd4;
  localparam logic [2:0] C_COEF = 3'd5;

  // First coefficient, by descriptor index
  localparam logic [3:0] K_CE   = 4'd0;
  localparam logic [3:0] K_S1H  = 4'd2;
  localparam logic [3:0] K_K2   = 4'd4;
  localparam logic [3:0] K_K3   = 4'd5;
  localparam logic [3:0] K_K4   = 4'd6;
  localparam logic [3:0] K_NHK3 = 4'd7;
  localparam logic [3:0] K_K1H  = 4'd8;
  localparam logic [3:0] K_K0   = 4'd9;
  localparam logic [3:0] K_NA   = 4'd10;
  localparam logic [3:0] K_A    = 4'd11;
  localparam logic [3:0] K_M2A  = 4'd12;
  localparam logic [3:0] K_NONE = 4'd15;

  // Second coefficient
  localparam logic [1:0] K2_M0     = 2'd0;
  localparam logic [1:0] K2_S0H    = 2'd1;
  localparam logic [1:0] K2_NA     = 2'd2;
  localparam logic [1:0] K2_STRIKE = 2'd3;

  // Decision taken when the result is written
  localparam logic [2:0] DEC_NONE   = 3'd0;
  localparam logic [2:0] DEC_M2     = 3'd1;
  localparam logic [2:0] DEC_BRANCH = 3'd2;
  localparam logic [2:0] DEC_CORR   = 3'd3;
  localparam logic [2:0] DEC_P      = 3'd4;

  // Function unit operations
  localparam logic [1:0] OP_RCP  = 2'd0;
  localparam logic [1:0] OP_SQRT = 2'd1;
  localparam logic [1:0] OP_LOG  = 2'd2;
  localparam logic [1:0] OP_EXP  = 2'd3;

  // ==========================================================================
  // Operation positions
  // ==========================================================================

  // A slot has 23 FMA and 10 function-unit positions. The lower position
  // issues first within a slot. Branches Q, E and D share the body
  // positions, and the corrected and uncorrected drifts share the
  // correction positions.
  localparam int F_C2  = 0;
  localparam int F_C1  = 1;
  localparam int F_C5  = 2;
  localparam int F_C7  = 3;
  localparam int F_C3  = 4;
  localparam int F_C4  = 5;

  localparam int F_Q1  = 6;
  localparam int F_Q3  = 7;
  localparam int F_Q4  = 8;
  localparam int F_Q8  = 9;
  localparam int F_Q7  = 10;
  localparam int F_Q9  = 11;
  localparam int F_Q11 = 12;
  localparam int F_Q10 = 13;
  localparam int F_Q12 = 14;
  localparam int F_Q13 = 15;

  localparam int F_E1  = 6;
  localparam int F_E5  = 7;
  localparam int F_E6  = 8;
  localparam int F_E7  = 9;
  localparam int F_E12 = 10;
  localparam int F_E8  = 11;
  localparam int F_E11 = 12;
  localparam int F_E14 = 13;
  localparam int F_E13 = 14;

  localparam int F_D1  = 6;
  localparam int F_D4  = 7;
  localparam int F_D2  = 8;
  localparam int F_D3  = 9;
  localparam int F_D6  = 10;

  localparam int F_Q17 = 16;
  localparam int F_Q18 = 17;
  localparam int F_Q19 = 18;
  localparam int F_Q20 = 19;
  localparam int F_Q21 = 20;

  localparam int F_E17 = 16;
  localparam int F_E18 = 17;
  localparam int F_E20 = 18;
  localparam int F_E21 = 19;

  localparam int F_F1  = 16;
  localparam int F_F2  = 17;
  localparam int F_F3  = 18;

  localparam int F_P2  = 21;
  localparam int F_P3  = 22;

  localparam int U_C6  = 0;

  localparam int U_Q2  = 1;
  localparam int U_Q6  = 2;
  localparam int U_Q5  = 3;
  localparam int U_Q16 = 4;
  localparam int U_Q15 = 5;
  localparam int U_Q14 = 6;

  localparam int U_E2  = 1;
  localparam int U_E3  = 2;
  localparam int U_E4  = 3;
  localparam int U_E16 = 4;
  localparam int U_E10 = 5;
  localparam int U_E9  = 6;
  localparam int U_E15 = 7;

  localparam int U_D5  = 1;

  localparam int U_E19 = 8;

  localparam int U_P1  = 9;

  // Position groups
  localparam int F_BODY       = 6;
  localparam int F_CORRECTION = 16;
  localparam int F_PAYOFF     = 21;
  localparam int U_BODY       = 1;
  localparam int U_CORRECTION = 8;
  localparam int U_PAYOFF     = 9;

  // ==========================================================================
  // Rows
  // ==========================================================================

  typedef logic [DEP_BITS-1:0] deps_t;

  typedef struct packed {
    logic        exists;
    deps_t       deps;
    logic [3:0]  dest;
    logic [1:0]  a_sel;
    logic [3:0]  a_word;
    logic        b_sel;
    logic [3:0]  b_word;
    logic [2:0]  c_sel;
    logic [3:0]  k1;
    logic [1:0]  k2;
    logic        negate_product;
    logic        negate_addend;
    logic        payoff;
    logic [2:0]  decision;
    logic        final_op;
    logic        zero_variance;
  } fma_row_t;

  typedef struct packed {
    logic       exists;
    deps_t      deps;
    logic [3:0] src;
    logic [1:0] op;
    logic [3:0] dest;
  } func_row_t;

  function automatic deps_t f(input int position);
    return deps_t'(1) << position;
  endfunction

  function automatic deps_t u(input int position);
    return deps_t'(1) << (F_OPS + position);
  endfunction

  localparam deps_t NO_DEPS = '0;

  // ==========================================================================
  // FMA rows
  // ==========================================================================

  // A row reads at most two of R0 to R5, a_word on the a port and b_word on
  // the b port, and c takes one of those two ports, Y, a coefficient or a
  // constant. Registers are reused only where every reader of the old value
  // is an ancestor of the new writer, so any issue order is safe.
  //
  //                        exists deps                         dest    a_sel   a_word b_sel   b_word c_sel   k1      k2         np    nc    pay   decision    final zv
  function automatic fma_row_t fma_row(input logic [1:0] branch,
                                       input logic fallback,
                                       input logic last,
                                       input int position);
    fma_row_t row;

    row = '0;
    row.dest = W_NONE;

    // Common rows
    case (position)
      F_C2:  row = '{1'b1, NO_DEPS,                     W_R1,   A_COEF, W_R0,  B_WORD, W_V,   C_COEF, K_S1H,  K2_S0H,    1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
      F_C1:  row = '{1'b1, NO_DEPS,                     W_R0,   A_COEF, W_R0,  B_WORD, W_V,   C_COEF, K_CE,   K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
      F_C5:  row = '{1'b1, f(F_C1),                     W_R3,   A_REG,  W_R0,  B_WORD, W_R0,  C_ZERO, K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_M2,     1'b0, 1'b0};
      F_C7:  row = '{1'b1, f(F_C5)|u(U_C6),             W_R1,   A_REG,  W_R3,  B_WORD, W_R1,  C_ZERO, K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_BRANCH, 1'b0, 1'b0};
      F_C3:  row = '{1'b1, NO_DEPS,                     W_R2,   A_COEF, W_R0,  B_WORD, W_V,   C_ZERO, K_K3,   K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
      F_C4:  row = '{1'b1, NO_DEPS,                     W_Y,    A_COEF, W_R0,  B_WORD, W_V,   C_Y,    K_NHK3, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
      F_P2:  row = '{last, u(U_P1),                     W_R5,   A_REG,  W_R0,  B_ONE,  W_R0,  C_COEF, K_NONE, K2_STRIKE, 1'b0, 1'b0, 1'b1, DEC_NONE,   1'b0, 1'b0};
      F_P3:  row = '{last, f(F_P2),                     W_Y,    A_REG,  W_R5,  B_WORD, W_R5,  C_ZERO, K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b1, 1'b0};
      default: ;
    endcase

    // Quadratic branch and its drifts
    if (branch == BR_Q) begin
      case (position)
        F_Q1:  row = '{1'b1, f(F_C7),                     W_R3,   A_REG,  W_R1,  B_WORD, W_R1,  C_B,    K_NONE, K2_M0,     1'b0, 1'b1, 1'b0, DEC_NONE,   1'b0, 1'b0};
        F_Q3:  row = '{1'b1, f(F_C7)|u(U_Q2),             W_R3,   A_REG,  W_R1,  B_ONE,  W_R3,  C_B,    K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
        F_Q4:  row = '{1'b1, f(F_Q3),                     W_R1,   A_REG,  W_R3,  B_ONE,  W_R0,  C_ONE,  K_NONE, K2_M0,     1'b0, 1'b1, 1'b0, DEC_NONE,   1'b0, 1'b0};
        F_Q8:  row = '{1'b1, u(U_Q6),                     W_R4,   A_ONE,  W_R4,  B_WORD, W_R5,  C_A,    K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
        F_Q7:  row = '{1'b1, f(F_C1)|u(U_Q5),             W_R0,   A_REG,  W_R0,  B_WORD, W_UU,  C_ZERO, K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
        F_Q9:  row = '{1'b1, f(F_Q8),                     W_R4,   A_REG,  W_R4,  B_WORD, W_R4,  C_ZERO, K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
        F_Q11: row = '{1'b1, f(F_Q7)|f(F_Q4),             W_R3,   A_COEF, W_R0,  B_WORD, W_R0,  C_ONE,  K_M2A,  K2_M0,     1'b0, 1'b0, 1'b0, DEC_CORR,   1'b0, 1'b0};
        F_Q10: row = '{1'b1, f(F_Q7)|f(F_Q9),             W_R5,   A_REG,  W_R0,  B_WORD, W_R4,  C_ZERO, K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
        F_Q12: row = '{1'b1, f(F_Q10)|f(F_C4),            W_Y,    A_COEF, W_R0,  B_WORD, W_R5,  C_Y,    K_K2,   K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
        F_Q13: row = '{1'b1, f(F_Q10)|f(F_C3),            W_R2,   A_COEF, W_R2,  B_WORD, W_R5,  C_A,    K_K4,   K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
        default: ;
      endcase
      if (!fallback) begin
        case (position)
          F_Q17: row = '{1'b1, f(F_Q4)|f(F_Q7)|u(U_Q6),     W_R1,   A_REG,  W_R1,  B_WORD, W_R0,  C_ZERO, K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
          F_Q18: row = '{1'b1, f(F_Q17)|u(U_Q15),           W_R1,   A_REG,  W_R1,  B_WORD, W_UU,  C_ZERO, K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
          F_Q19: row = '{1'b1, u(U_Q16)|f(F_Q12),           W_Y,    A_HALF, W_R0,  B_WORD, W_OMU, C_Y,    K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
          F_Q20: row = '{1'b1, f(F_Q18)|f(F_Q19),           W_Y,    A_COEF, W_R0,  B_WORD, W_R1,  C_Y,    K_NA,   K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
          F_Q21: row = '{1'b1, u(U_Q14)|f(F_Q20),           W_Y,    A_REG,  W_R2,  B_WORD, W_ZX,  C_Y,    K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b1, 1'b0};
          default: ;
        endcase
      end else begin
        case (position)
          F_F1:  row = '{1'b1, f(F_Q12),                    W_Y,    A_COEF, W_R0,  B_WORD, W_V,   C_Y,    K_K1H,  K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
          F_F2:  row = '{1'b1, f(F_F1),                     W_Y,    A_COEF, W_R0,  B_ONE,  W_R0,  C_Y,    K_K0,   K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
          F_F3:  row = '{1'b1, u(U_Q14)|f(F_F2)|u(U_Q15)|u(U_Q16),
                                                            W_Y,    A_REG,  W_R2,  B_WORD, W_ZX,  C_Y,    K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b1, 1'b0};
          default: ;
        endcase
      end
    end

    // Exponential branch and its drifts
    if (branch == BR_E) begin
      case (position)
        F_E1:  row = '{1'b1, f(F_C7),                     W_R3,   A_HALF, W_R0,  B_WORD, W_R1,  C_ONE,  K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
        F_E5:  row = '{1'b1, f(F_C7)|u(U_E2),             W_R4,   A_REG,  W_R1,  B_WORD, W_R3,  C_ZERO, K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
        F_E6:  row = '{1'b1, f(F_C7)|u(U_E2),             W_NONE, A_REG,  W_R1,  B_WORD, W_R3,  C_ONE,  K_NONE, K2_M0,     1'b1, 1'b0, 1'b0, DEC_P,      1'b0, 1'b0};
        F_E7:  row = '{1'b1, f(F_E5)|u(U_E3),             W_R0,   A_REG,  W_R4,  B_WORD, W_R0,  C_ZERO, K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
        F_E12: row = '{1'b1, f(F_E7)|f(F_E6),             W_R1,   A_REG,  W_R0,  B_ONE,  W_R0,  C_COEF, K_NONE, K2_NA,     1'b0, 1'b0, 1'b0, DEC_CORR,   1'b0, 1'b0};
        F_E8:  row = '{1'b1, f(F_E5)|u(U_E4),             W_OMU,  A_REG,  W_R4,  B_WORD, W_OMU, C_ZERO, K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
        F_E11: row = '{1'b1, u(U_E9)|u(U_E10)|f(F_E6),    W_R5,   A_REG,  W_R5,  B_WORD, W_OMU, C_ZERO, K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b1};
        F_E14: row = '{1'b1, f(F_E11)|f(F_C3),            W_R2,   A_COEF, W_R2,  B_WORD, W_R5,  C_A,    K_K4,   K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
        F_E13: row = '{1'b1, f(F_E11)|f(F_C4),            W_Y,    A_COEF, W_R0,  B_WORD, W_R5,  C_Y,    K_K2,   K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
        default: ;
      endcase
      if (!fallback) begin
        case (position)
          F_E17: row = '{1'b1, f(F_E5)|u(U_E16),            W_R1,   A_REG,  W_R4,  B_WORD, W_R1,  C_ZERO, K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
          F_E18: row = '{1'b1, f(F_E17),                    W_R1,   A_COEF, W_R0,  B_WORD, W_R1,  C_ONE,  K_A,    K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
          F_E20: row = '{1'b1, u(U_E19)|f(F_E13),           W_Y,    A_REG,  W_R1,  B_ONE,  W_R0,  C_Y,    K_NONE, K2_M0,     1'b1, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
          F_E21: row = '{1'b1, u(U_E15)|f(F_E20),           W_Y,    A_REG,  W_R2,  B_WORD, W_ZX,  C_Y,    K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b1, 1'b0};
          default: ;
        endcase
      end else begin
        case (position)
          F_F1:  row = '{1'b1, f(F_E13),                    W_Y,    A_COEF, W_R0,  B_WORD, W_V,   C_Y,    K_K1H,  K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
          F_F2:  row = '{1'b1, f(F_F1),                     W_Y,    A_COEF, W_R0,  B_ONE,  W_R0,  C_Y,    K_K0,   K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
          F_F3:  row = '{1'b1, u(U_E15)|f(F_F2)|u(U_E16),   W_Y,    A_REG,  W_R2,  B_WORD, W_ZX,  C_Y,    K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b1, 1'b0};
          default: ;
        endcase
      end
    end

    // Degenerate branch
    if (branch == BR_D) begin
      case (position)
        F_D1:  row = '{1'b1, f(F_C1),                     W_R5,   A_REG,  W_R0,  B_ONE,  W_R0,  C_ZERO, K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
        F_D4:  row = '{1'b1, f(F_D1)|f(F_C3),             W_R2,   A_COEF, W_R2,  B_WORD, W_R5,  C_A,    K_K4,   K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
        F_D2:  row = '{1'b1, f(F_D1)|f(F_C4),             W_Y,    A_COEF, W_R0,  B_WORD, W_R5,  C_Y,    K_K2,   K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
        F_D3:  row = '{1'b1, f(F_D1)|f(F_D2),             W_Y,    A_COEF, W_R0,  B_WORD, W_R5,  C_Y,    K_NA,   K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b0, 1'b0};
        F_D6:  row = '{1'b1, u(U_D5)|f(F_D3),             W_Y,    A_REG,  W_R2,  B_WORD, W_ZX,  C_Y,    K_NONE, K2_M0,     1'b0, 1'b0, 1'b0, DEC_NONE,   1'b1, 1'b0};
        default: ;
      endcase
    end

    // The last step ends with the payoff instead of yn
    if (last && position != F_P3) begin
      row.final_op = 1'b0;
    end
    return row;
  endfunction

  // ==========================================================================
  // Function unit rows
  // ==========================================================================

  //                        exists deps                         src     op       dest
  function automatic func_row_t func_row(input logic [1:0] branch,
                                         input logic fallback,
                                         input logic last,
                                         input int position);
    func_row_t row;
    deps_t result_row;

    row = '0;
    row.dest = W_NONE;

    // The payoff waits for yn, whose row depends on the drift
    result_row = (branch == BR_D) ? f(F_D6) :
                 fallback         ? f(F_F3) :
                 (branch == BR_Q) ? f(F_Q21) : f(F_E21);

    case (position)
      U_C6:  row = '{1'b1, f(F_C2),                     W_R1,   OP_RCP,  W_R1};
      U_P1:  row = '{last, result_row,                  W_Y,    OP_EXP,  W_R0};
      default: ;
    endcase

    // RCP(d), LOG(d) and RCP(bma) issue before the drift is decided, so
    // that the corrected drift does not wait for the decision. The
    // uncorrected drift discards them.
    if (branch == BR_Q) begin
      case (position)
        U_Q2:  row = '{1'b1, f(F_Q1),                     W_R3,   OP_SQRT, W_R3};
        U_Q6:  row = '{1'b1, f(F_Q4),                     W_R1,   OP_SQRT, W_R4};
        U_Q5:  row = '{1'b1, f(F_Q3),                     W_R3,   OP_RCP,  W_UU};
        U_Q16: row = '{1'b1, f(F_Q11),                    W_R3,   OP_LOG,  W_OMU};
        U_Q15: row = '{1'b1, f(F_Q11),                    W_R3,   OP_RCP,  W_UU};
        U_Q14: row = '{1'b1, f(F_Q13),                    W_R2,   OP_SQRT, W_R2};
        default: ;
      endcase
    end

    if (branch == BR_E) begin
      case (position)
        U_E2:  row = '{1'b1, f(F_E1),                     W_R3,   OP_RCP,  W_R3};
        U_E3:  row = '{1'b1, f(F_C1),                     W_R0,   OP_RCP,  W_R0};
        U_E4:  row = '{1'b1, NO_DEPS,                     W_OMU,  OP_RCP,  W_OMU};
        U_E16: row = '{1'b1, f(F_E12),                    W_R1,   OP_RCP,  W_R1};
        U_E10: row = '{1'b1, f(F_E7),                     W_R0,   OP_RCP,  W_R5};
        U_E9:  row = '{1'b1, f(F_E8),                     W_OMU,  OP_LOG,  W_OMU};
        U_E15: row = '{1'b1, f(F_E14),                    W_R2,   OP_SQRT, W_R2};
        U_E19: row = '{!fallback, f(F_E18),               W_R1,   OP_LOG,  W_R1};
        default: ;
      endcase
    end

    if (branch == BR_D) begin
      case (position)
        U_D5:  row = '{1'b1, f(F_D4),                     W_R2,   OP_SQRT, W_R2};
        default: ;
      endcase
    end
    return row;
  endfunction

endpackage
