// ----------------------------------------------------------------------------
// mce_seq.sv   Step sequencer, eight slots and operand store
// ----------------------------------------------------------------------------

module mce_seq
  import mce_seq_pkg::*;
#(
  parameter int FMA_PIPES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        next_valid,
  input  logic [9:0]                  next_path,
  input  logic                        next_first,
  input  logic                        next_last,
  output logic                        start,

  input  logic [12:0][31:0]           coef,
  input  logic [31:0]                 tq,
  input  logic [31:0]                 tmax,
  input  logic [31:0]                 strike,
  input  logic [31:0]                 y0,
  input  logic [31:0]                 v0,
  input  logic                        put,

  input  logic                        draw_valid,
  output logic                        draw_take,
  input  logic [31:0]                 draw_uu,
  input  logic [31:0]                 draw_omu,
  input  logic [31:0]                 draw_zv,
  input  logic [31:0]                 draw_zx,

  output logic                        rd_valid,
  output logic [9:0]                  rd_path,
  input  logic                        rd_accept,
  input  logic                        rd_data_valid,
  input  logic [63:0]                 rd_data,
  output logic                        wr_valid,
  output logic [9:0]                  wr_path,
  output logic [63:0]                 wr_data,

  output logic                        step_valid,
  output logic                        step_quadratic,
  output logic                        step_fallback,
  output logic                        pay_valid,
  output logic [31:0]                 pay_value,
  output logic [31:0]                 pay_square,

  output logic [FMA_PIPES-1:0]        fma_valid,
  output logic [FMA_PIPES-1:0][31:0]  fma_a,
  output logic [FMA_PIPES-1:0][31:0]  fma_b,
  output logic [FMA_PIPES-1:0][31:0]  fma_c,
  output logic [FMA_PIPES-1:0]        fma_negate_product,
  output logic [FMA_PIPES-1:0]        fma_negate_addend,
  output logic [FMA_PIPES-1:0][7:0]   fma_tag,
  input  logic [FMA_PIPES-1:0]        fma_out_valid,
  input  logic [FMA_PIPES-1:0][31:0]  fma_result,

  output logic                        func_valid,
  output logic [1:0]                  func_op,
  output logic [31:0]                 func_x,
  output logic [7:0]                  func_tag,
  input  logic                        func_out_valid,
  input  logic [31:0]                 func_result,

  output logic                        idle
);

  localparam int FMA_LATENCY  = 4;
  localparam int FUNC_LATENCY = 6;

  localparam logic [31:0] FP_HALF = 32'h3F000000;
  localparam logic [31:0] FP_ONE  = 32'h3F800000;

  // ==========================================================================
  // FP32 comparisons (subnormals read as zero, NaN compares false)
  // ==========================================================================

  // Helpers take whole FP32 words and read only the fields they need
  /* verilator lint_off UNUSEDSIGNAL */

  function automatic logic fp_is_nan(input logic [31:0] x);
    return (x[30:23] == 8'hFF) && (x[22:0] != 23'd0);
  endfunction

  function automatic logic fp_is_zero(input logic [31:0] x);
    return x[30:23] == 8'h00;
  endfunction

  function automatic logic fp_ge(input logic [31:0] x, input logic [31:0] y);
    logic x_negative;
    logic y_negative;
    logic [30:0] x_magnitude;
    logic [30:0] y_magnitude;

    x_negative  = x[31] && !fp_is_zero(x);
    y_negative  = y[31] && !fp_is_zero(y);
    x_magnitude = fp_is_zero(x) ? 31'd0 : x[30:0];
    y_magnitude = fp_is_zero(y) ? 31'd0 : y[30:0];
    if (fp_is_nan(x) || fp_is_nan(y)) begin
      return 1'b0;
    end else if (x_negative != y_negative) begin
      return y_negative;
    end else if (x_negative) begin
      return x_magnitude <= y_magnitude;
    end else begin
      return x_magnitude >= y_magnitude;
    end
  endfunction

  function automatic logic fp_positive(input logic [31:0] x);
    return !x[31] && !fp_is_zero(x) && !fp_is_nan(x);
  endfunction

  function automatic logic fp_negative(input logic [31:0] x);
    return x[31] && !fp_is_zero(x) && !fp_is_nan(x);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Pick helpers
  // ==========================================================================

  // Saturating sum of two counts in thermometer code, bit t-1 = at least t
  function automatic logic [FMA_PIPES-1:0] count_add(input logic [FMA_PIPES-1:0] x,
                                                     input logic [FMA_PIPES-1:0] y);
    logic [FMA_PIPES:0] x_at_least;
    logic [FMA_PIPES:0] y_at_least;
    logic [FMA_PIPES-1:0] sum;

    x_at_least = {x, 1'b1};
    y_at_least = {y, 1'b1};
    sum = '0;
    for (int t = 1; t <= FMA_PIPES; t++) begin
      for (int i = 0; i <= t; i++) begin
        sum[t-1] = sum[t-1] | (x_at_least[i] & y_at_least[t-i]);
      end
    end
    return sum;
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_index(input logic [SLOTS-1:0] onehot);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (onehot[s]) begin
        index = index | SLOT_BITS'(s);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [SLOTS-1:0]                  valid_q;
  logic [SLOTS-1:0][9:0]             path_q;
  logic [SLOTS-1:0]                  last_q;
  logic [SLOTS-1:0][SLOTS-1:0]       older_q;
  logic [SLOTS-1:0]                  branch_known_q;
  logic [SLOTS-1:0][1:0]             branch_q;
  logic [SLOTS-1:0]                  correction_known_q;
  logic [SLOTS-1:0]                  fallback_q;
  logic [SLOTS-1:0]                  m2_zero_q;
  logic [SLOTS-1:0]                  zero_variance_q;
  logic [SLOTS-1:0][F_OPS-1:0]       fma_issued_q;
  logic [SLOTS-1:0][U_OPS-1:0]       func_issued_q;
  logic [SLOTS-1:0][DEP_BITS-1:0]    avail_q;
  logic [SLOTS-1:0]                  pending_q;
  logic [SLOTS-1:0]                  free_slot;
  logic [SLOTS-1:0][WORDS-1:0][31:0] word_q;

  // Words each unit may write, OMU down to R0
  localparam logic [WRITABLE_WORDS-1:0] FMA_DESTS  = 9'b1_0111_1111;
  localparam logic [WRITABLE_WORDS-1:0] FUNC_DESTS = 9'b1_1011_1111;

  // Results written this cycle, known a cycle ahead
  logic [FMA_PIPES-1:0]                     wb_fma_valid_q;
  logic [FMA_PIPES-1:0][SLOTS-1:0]          wb_fma_slot_q;
  logic [FMA_PIPES-1:0][WRITABLE_WORDS-1:0] wb_fma_dest_q;
  logic [FMA_PIPES-1:0][2:0]                wb_fma_decision_q;
  logic [FMA_PIPES-1:0]                     wb_fma_final_q;
  logic [FMA_PIPES-1:0]                     wb_fma_zero_q;
  logic [FMA_PIPES-1:0]                     wb_fma_payoff_q;
  logic [FMA_PIPES-1:0]                     wb_fma_m2_zero_q;
  logic [FMA_PIPES-1:0][31:0]               wb_fma_uu_q;
  logic                                     wb_func_valid_q;
  logic [SLOTS-1:0]                         wb_func_slot_q;
  logic [WRITABLE_WORDS-1:0]                wb_func_dest_q;

  // ==========================================================================
  // Write-back of results and decisions
  // ==========================================================================

  logic [FMA_PIPES-1:0]       fma_write;
  logic [FMA_PIPES-1:0][31:0] fma_data;
  logic                       func_write;
  logic [SLOTS-1:0]           done_now;

  // A payoff below zero and the variance of a zero-variance E step are
  // written as +0, so their readers see the clamped value on the bypass.
  always_comb begin
    for (int p = 0; p < FMA_PIPES; p++) begin
      fma_write[p] = wb_fma_valid_q[p] && fma_out_valid[p];
      if (wb_fma_zero_q[p] || (wb_fma_payoff_q[p] && fp_negative(fma_result[p]))) begin
        fma_data[p] = 32'd0;
      end else begin
        fma_data[p] = fma_result[p];
      end
    end
    func_write = wb_func_valid_q && func_out_valid;
  end

  logic [SLOTS-1:0]      decided_branch;
  logic [SLOTS-1:0][1:0] decided_branch_value;
  logic [SLOTS-1:0]      decided_correction;
  logic [SLOTS-1:0]      decided_fallback;
  logic [SLOTS-1:0]      decided_m2;
  logic [SLOTS-1:0]      decided_m2_zero;
  logic [SLOTS-1:0]      decided_p;
  logic [SLOTS-1:0]      decided_zero_variance;

  always_comb begin
    decided_branch        = '0;
    decided_branch_value  = '0;
    decided_correction    = '0;
    decided_fallback      = '0;
    decided_m2            = '0;
    decided_m2_zero       = '0;
    decided_p             = '0;
    decided_zero_variance = '0;
    done_now              = '0;
    for (int p = 0; p < FMA_PIPES; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (fma_write[p] && wb_fma_slot_q[p][s]) begin
          case (wb_fma_decision_q[p])
            DEC_M2: begin
              decided_m2[s]      = 1'b1;
              decided_m2_zero[s] = fp_is_zero(fma_result[p]);
            end
            DEC_BRANCH: begin
              decided_branch[s] = 1'b1;
              if (wb_fma_m2_zero_q[p] || fp_is_nan(fma_result[p]) || fp_ge(fma_result[p], tmax)) begin
                decided_branch_value[s] = BR_D;
              end else if (fp_ge(fma_result[p], tq)) begin
                decided_branch_value[s] = BR_Q;
              end else begin
                decided_branch_value[s] = BR_E;
              end
            end
            DEC_CORR: begin
              decided_correction[s] = 1'b1;
              decided_fallback[s]   = !fp_positive(fma_result[p]);
            end
            DEC_P: begin
              decided_p[s]             = 1'b1;
              decided_zero_variance[s] = fp_ge(fma_result[p], wb_fma_uu_q[p]);
            end
            default: ;
          endcase
          if (wb_fma_final_q[p]) begin
            done_now[s] = 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Operand store
  // ==========================================================================

  logic [SLOTS-1:0] load_slot_q;
  logic             load_valid_q;
  logic [SLOTS-1:0] read_slot_q;
  logic             read_valid_q;
  logic [SLOTS-1:0] state_load;
  logic [SLOTS-1:0] slot_start;

  logic [SLOTS-1:0][WORDS-1:0]       word_enable;
  logic [SLOTS-1:0][WORDS-1:0][31:0] word_d;

  // At most one source writes a word in a cycle
  always_comb begin
    word_enable = '0;
    word_d      = '0;
    for (int s = 0; s < SLOTS; s++) begin
      state_load[s] = load_valid_q && rd_data_valid && load_slot_q[s];
      slot_start[s] = start && free_slot[s];

      // Results
      for (int w = 0; w < WRITABLE_WORDS; w++) begin
        for (int p = 0; p < FMA_PIPES; p++) begin
          if (FMA_DESTS[w] && fma_write[p] && wb_fma_slot_q[p][s] && wb_fma_dest_q[p][w]) begin
            word_enable[s][w] = 1'b1;
            word_d[s][w]      = word_d[s][w] | fma_data[p];
          end
        end
        if (FUNC_DESTS[w] && func_write && wb_func_slot_q[s] && wb_func_dest_q[w]) begin
          word_enable[s][w] = 1'b1;
          word_d[s][w]      = word_d[s][w] | func_result;
        end
      end

      // Draws and state at the start of a step
      if (slot_start[s]) begin
        word_enable[s][W_R5]  = 1'b1;
        word_enable[s][W_UU]  = 1'b1;
        word_enable[s][W_OMU] = 1'b1;
        word_enable[s][W_ZX]  = 1'b1;
        word_d[s][W_R5]       = draw_zv;
        word_d[s][W_UU]       = draw_uu;
        word_d[s][W_OMU]      = draw_omu;
        word_d[s][W_ZX]       = draw_zx;
        if (next_first) begin
          word_enable[s][W_V] = 1'b1;
          word_enable[s][W_Y] = 1'b1;
          word_d[s][W_V]      = v0;
          word_d[s][W_Y]      = y0;
        end
      end
      if (state_load[s]) begin
        word_enable[s][W_V] = 1'b1;
        word_enable[s][W_Y] = 1'b1;
        word_d[s][W_V]      = word_d[s][W_V] | rd_data[31:0];
        word_d[s][W_Y]      = word_d[s][W_Y] | rd_data[63:32];
      end
    end
  end

  // One clock gate a word, so a word clocks only when it is written
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic        word_clk;
      logic [31:0] value_q;

      mce_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_enable[s][w] | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        value_q <= word_d[s][w];
      end

      assign word_q[s][w] = value_q;
    end
  end

  // A reader picked a cycle before its operand is written reads the operand
  // from the unit output, in the cycle it is written.
  typedef struct packed {
    logic [FMA_PIPES-1:0]                     fma_write;
    logic [FMA_PIPES-1:0][SLOTS-1:0]          fma_slot;
    logic [FMA_PIPES-1:0][WRITABLE_WORDS-1:0] fma_dest;
    logic [FMA_PIPES-1:0][31:0]               fma_data;
    logic                                     func_write;
    logic [SLOTS-1:0]                         func_slot;
    logic [WRITABLE_WORDS-1:0]                func_dest;
    logic [31:0]                              func_data;
    logic [SLOTS-1:0]                         state_load;
    logic [63:0]                              state_data;
  } writes_t;

  writes_t writes;

  assign writes = '{fma_write, wb_fma_slot_q, wb_fma_dest_q, fma_data, func_write, wb_func_slot_q,
                    wb_func_dest_q, func_result, state_load, rd_data};

  function automatic logic [31:0] fresh(input logic [31:0] stored,
                                        input logic [SLOTS-1:0] slot,
                                        input logic [WORDS-1:0] word,
                                        input writes_t now);
    logic [31:0] value;
    logic hit;

    value = '0;
    hit = 1'b0;
    for (int p = 0; p < FMA_PIPES; p++) begin
      if (now.fma_write[p] && |(now.fma_slot[p] & slot) && |(now.fma_dest[p] & word[WRITABLE_WORDS-1:0] & FMA_DESTS)) begin
        hit = 1'b1;
        value = value | now.fma_data[p];
      end
    end
    if (now.func_write && |(now.func_slot & slot) && |(now.func_dest & word[WRITABLE_WORDS-1:0] & FUNC_DESTS)) begin
      hit = 1'b1;
      value = value | now.func_data;
    end
    if (|(now.state_load & slot)) begin
      if (word[W_V]) begin
        hit = 1'b1;
        value = value | now.state_data[31:0];
      end
      if (word[W_Y]) begin
        hit = 1'b1;
        value = value | now.state_data[63:32];
      end
    end
    return hit ? value : stored;
  endfunction

  // ==========================================================================
  // Ready operations
  // ==========================================================================

  logic [SLOTS-1:0][F_OPS-1:0] fma_ready;
  logic [SLOTS-1:0][U_OPS-1:0] func_ready;

  // Only the existence and dependency fields of a row are read here
  /* verilator lint_off UNUSEDSIGNAL */
  always_comb begin
    fma_row_t  frow;
    func_row_t urow;
    logic      gate;

    for (int s = 0; s < SLOTS; s++) begin
      for (int pos = 0; pos < F_OPS; pos++) begin
        frow = fma_row(branch_q[s], fallback_q[s], last_q[s], pos);
        // The first body row exists in every branch and waits only for t,
        // so it may be picked in the cycle the branch is decided.
        if (pos < F_BODY) begin
          gate = 1'b1;
        end else if (pos == F_BODY) begin
          gate = branch_known_q[s] || decided_branch[s];
        end else if (pos < F_CORRECTION) begin
          gate = branch_known_q[s];
        end else if (pos < F_PAYOFF) begin
          gate = correction_known_q[s];
        end else begin
          gate = 1'b1;
        end
        fma_ready[s][pos] = valid_q[s] && !fma_issued_q[s][pos] && gate && frow.exists
                            && ((avail_q[s] & frow.deps) == frow.deps);
      end
      for (int pos = 0; pos < U_OPS; pos++) begin
        urow = func_row(branch_q[s], fallback_q[s], last_q[s], pos);
        if (pos < U_BODY) begin
          gate = 1'b1;
        end else if (pos < U_CORRECTION) begin
          gate = branch_known_q[s];
        end else if (pos < U_PAYOFF) begin
          gate = correction_known_q[s];
        end else begin
          gate = branch_known_q[s] && (correction_known_q[s] || branch_q[s] == BR_D);
        end
        func_ready[s][pos] = valid_q[s] && !func_issued_q[s][pos] && gate && urow.exists
                             && ((avail_q[s] & urow.deps) == urow.deps);
      end
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Picks
  // ==========================================================================

  // Each slot offers its FMA_PIPES lowest ready rows. Pipe p takes the p-th
  // offer in age order, so a slot with older_count offers ahead of it gives
  // its k-th row to pipe older_count + k.
  logic [SLOTS-1:0][FMA_PIPES-1:0][F_OPS-1:0] fma_offer;
  logic [SLOTS-1:0][FMA_PIPES-1:0]            fma_offers;
  logic [SLOTS-1:0][FMA_PIPES-1:0]            older_count;

  always_comb begin
    logic [F_OPS-1:0] remaining;
    logic [SLOTS-1:0][FMA_PIPES-1:0] term;
    logic [3:0][FMA_PIPES-1:0] pair;
    logic [1:0][FMA_PIPES-1:0] quad;

    for (int s = 0; s < SLOTS; s++) begin
      remaining = fma_ready[s];
      for (int k = 0; k < FMA_PIPES; k++) begin
        fma_offer[s][k]  = remaining & (~remaining + F_OPS'(1));
        fma_offers[s][k] = |remaining;
        remaining        = remaining & ~fma_offer[s][k];
      end
    end

    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < SLOTS; j++) begin
        term[j] = older_q[s][j] ? fma_offers[j] : '0;
      end
      for (int i = 0; i < 4; i++) begin
        pair[i] = count_add(term[2*i], term[2*i+1]);
      end
      for (int i = 0; i < 2; i++) begin
        quad[i] = count_add(pair[2*i], pair[2*i+1]);
      end
      older_count[s] = count_add(quad[0], quad[1]);
    end
  end

  logic [FMA_PIPES-1:0][SLOTS-1:0][FMA_PIPES-1:0] fma_pick;
  logic [FMA_PIPES-1:0][SLOTS-1:0]                fma_pick_slot;
  logic [FMA_PIPES-1:0][F_OPS-1:0]                fma_pick_pos;
  logic [FMA_PIPES-1:0]                           fma_pick_valid;
  logic [SLOTS-1:0][F_OPS-1:0]                    fma_issue;

  always_comb begin
    logic [FMA_PIPES:0] at_least;

    fma_pick      = '0;
    fma_pick_slot = '0;
    fma_pick_pos  = '0;
    fma_issue     = '0;
    for (int p = 0; p < FMA_PIPES; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        at_least = {older_count[s], 1'b1};
        for (int k = 0; k <= p; k++) begin
          fma_pick[p][s][k] = fma_offers[s][k] && at_least[p-k] && !at_least[p-k+1];
          if (fma_pick[p][s][k]) begin
            fma_pick_slot[p][s] = 1'b1;
            fma_pick_pos[p]     = fma_pick_pos[p] | fma_offer[s][k];
            fma_issue[s]        = fma_issue[s] | fma_offer[s][k];
          end
        end
      end
      fma_pick_valid[p] = |fma_pick_slot[p];
    end
  end

  logic [SLOTS-1:0][U_OPS-1:0] func_offer;
  logic [SLOTS-1:0]            func_offers;
  logic [SLOTS-1:0]            func_pick_slot;
  logic [U_OPS-1:0]            func_pick_pos;
  logic                        func_pick_valid;

  always_comb begin
    func_pick_pos = '0;
    for (int s = 0; s < SLOTS; s++) begin
      func_offer[s]  = func_ready[s] & (~func_ready[s] + U_OPS'(1));
      func_offers[s] = |func_ready[s];
    end
    for (int s = 0; s < SLOTS; s++) begin
      func_pick_slot[s] = func_offers[s] && !(|(older_q[s] & func_offers));
      if (func_pick_slot[s]) begin
        func_pick_pos = func_pick_pos | func_offer[s];
      end
    end
    func_pick_valid = |func_pick_slot;
  end

  // ==========================================================================
  // Operand select
  // ==========================================================================

  logic [FMA_PIPES-1:0]            select_fma_valid_q;
  logic [FMA_PIPES-1:0][SLOTS-1:0] select_fma_slot_q;
  logic [FMA_PIPES-1:0][F_OPS-1:0] select_fma_pos_q;
  logic                            select_func_valid_q;
  logic [SLOTS-1:0]                select_func_slot_q;
  logic [U_OPS-1:0]                select_func_pos_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_fma_valid_q  <= '0;
      select_fma_slot_q   <= '0;
      select_fma_pos_q    <= '0;
      select_func_valid_q <= 1'b0;
      select_func_slot_q  <= '0;
      select_func_pos_q   <= '0;
    end else begin
      select_fma_valid_q  <= fma_pick_valid;
      select_fma_slot_q   <= fma_pick_slot;
      select_fma_pos_q    <= fma_pick_pos;
      select_func_valid_q <= func_pick_valid;
      select_func_slot_q  <= func_pick_slot;
      select_func_pos_q   <= func_pick_pos;
    end
  end

  logic [FMA_PIPES-1:0][31:0] operand_a;
  logic [FMA_PIPES-1:0][31:0] operand_b;
  logic [FMA_PIPES-1:0][31:0] operand_c;
  logic [FMA_PIPES-1:0]       operand_negate_product;
  logic [FMA_PIPES-1:0]       operand_negate_addend;
  logic [FMA_PIPES-1:0][7:0]  operand_tag;

  always_comb begin
    fma_row_t row;
    logic [1:0] branch;
    logic fallback;
    logic last;
    logic [31:0] port_a;
    logic [31:0] port_b;
    logic [31:0] port_y;
    logic [31:0] coef_a;
    logic [31:0] coef_c;
    logic [F_BITS-1:0] position;
    logic [WORDS-1:0] a_word;
    logic [WORDS-1:0] b_word;
    logic [WORDS-1:0][31:0] slot_word;

    for (int p = 0; p < FMA_PIPES; p++) begin
      branch   = '0;
      fallback = 1'b0;
      last     = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (select_fma_slot_q[p][s]) begin
          branch   = branch | branch_q[s];
          fallback = fallback | fallback_q[s];
          last     = last | last_q[s];
        end
      end

      row = '0;
      position = '0;
      for (int pos = 0; pos < F_OPS; pos++) begin
        if (select_fma_pos_q[p][pos]) begin
          row = fma_row_t'(row | fma_row(branch, fallback, last, pos));
          position = position | F_BITS'(pos);
        end
      end

      // Read ports
      a_word = '0;
      b_word = '0;
      for (int w = 0; w < WORDS; w++) begin
        a_word[w] = w <= int'(W_R5) && row.a_word == 4'(w);
        b_word[w] = w != int'(W_Y) && row.b_word == 4'(w);
      end
      slot_word = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (select_fma_slot_q[p][s]) begin
          slot_word = slot_word | word_q[s];
        end
      end
      port_a = '0;
      port_b = '0;
      for (int w = 0; w < WORDS; w++) begin
        if (a_word[w]) begin
          port_a = port_a | slot_word[w];
        end
        if (b_word[w]) begin
          port_b = port_b | slot_word[w];
        end
      end
      port_y = slot_word[W_Y];
      port_a = fresh(port_a, select_fma_slot_q[p], a_word, writes);
      port_b = fresh(port_b, select_fma_slot_q[p], b_word, writes);
      port_y = fresh(port_y, select_fma_slot_q[p], WORDS'(1) << W_Y, writes);

      // Coefficients
      coef_a = '0;
      for (int k = 0; k < 13; k++) begin
        if (row.k1 == 4'(k)) begin
          coef_a = coef_a | coef[k];
        end
      end
      case (row.k2)
        K2_M0:   coef_c = coef[1];
        K2_S0H:  coef_c = coef[3];
        K2_NA:   coef_c = coef[10];
        default: coef_c = strike;
      endcase

      // Operands
      case (row.a_sel)
        A_REG:   operand_a[p] = port_a;
        A_COEF:  operand_a[p] = coef_a;
        A_HALF:  operand_a[p] = FP_HALF;
        default: operand_a[p] = FP_ONE;
      endcase
      operand_b[p] = (row.b_sel == B_ONE) ? FP_ONE : port_b;
      case (row.c_sel)
        C_ONE:   operand_c[p] = FP_ONE;
        C_A:     operand_c[p] = port_a;
        C_B:     operand_c[p] = port_b;
        C_Y:     operand_c[p] = port_y;
        C_COEF:  operand_c[p] = coef_c;
        default: operand_c[p] = 32'd0;
      endcase
      operand_negate_product[p] = row.negate_product || (row.payoff && put);
      operand_negate_addend[p]  = row.negate_addend || (row.payoff && !put);
      operand_tag[p]            = {slot_index(select_fma_slot_q[p]), position};
    end
  end

  logic [31:0]       func_operand;
  logic [1:0]        func_operand_op;
  logic [7:0]        func_operand_tag;

  always_comb begin
    func_row_t row;
    logic [1:0] branch;
    logic fallback;
    logic last;
    logic [U_BITS-1:0] position;
    logic [WORDS-1:0] source;

    branch   = '0;
    fallback = 1'b0;
    last     = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (select_func_slot_q[s]) begin
        branch   = branch | branch_q[s];
        fallback = fallback | fallback_q[s];
        last     = last | last_q[s];
      end
    end

    row = '0;
    position = '0;
    for (int pos = 0; pos < U_OPS; pos++) begin
      if (select_func_pos_q[pos]) begin
        row = func_row_t'(row | func_row(branch, fallback, last, pos));
        position = position | U_BITS'(pos);
      end
    end

    source = '0;
    for (int w = 0; w < WRITABLE_WORDS; w++) begin
      source[w] = row.src == 4'(w);
    end
    func_operand = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (select_func_slot_q[s]) begin
        for (int w = 0; w < WRITABLE_WORDS; w++) begin
          if (source[w]) begin
            func_operand = func_operand | word_q[s][w];
          end
        end
      end
    end
    func_operand = fresh(func_operand, select_func_slot_q, source, writes);
    func_operand_op  = row.op;
    func_operand_tag = {1'b0, slot_index(select_func_slot_q), position};
  end

  // ==========================================================================
  // Unit input registers
  // ==========================================================================

  // Data loads every cycle, and the valid bit qualifies it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fma_valid  <= '0;
      func_valid <= 1'b0;
    end else begin
      fma_valid  <= select_fma_valid_q;
      func_valid <= select_func_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    fma_a              <= operand_a;
    fma_b              <= operand_b;
    fma_c              <= operand_c;
    fma_negate_product <= operand_negate_product;
    fma_negate_addend  <= operand_negate_addend;
    fma_tag            <= operand_tag;
    func_x             <= func_operand;
    func_op            <= func_operand_op;
    func_tag           <= func_operand_tag;
  end

  // ==========================================================================
  // Operations in the units
  // ==========================================================================

  // Each unit's slot and position travel beside it, so that the sequencer
  // knows a cycle early which result is written next.
  logic [FMA_PIPES-1:0][FMA_LATENCY-1:0]                fma_stage_valid_q;
  logic [FMA_PIPES-1:0][FMA_LATENCY-1:0][SLOT_BITS-1:0] fma_stage_slot_q;
  logic [FMA_PIPES-1:0][FMA_LATENCY-1:0][F_BITS-1:0]    fma_stage_pos_q;
  logic [FUNC_LATENCY-1:0]                              func_stage_valid_q;
  logic [FUNC_LATENCY-1:0][SLOT_BITS-1:0]               func_stage_slot_q;
  logic [FUNC_LATENCY-1:0][U_BITS-1:0]                  func_stage_pos_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fma_stage_valid_q  <= '0;
      func_stage_valid_q <= '0;
    end else begin
      for (int p = 0; p < FMA_PIPES; p++) begin
        fma_stage_valid_q[p] <= {fma_stage_valid_q[p][FMA_LATENCY-2:0], select_fma_valid_q[p]};
      end
      func_stage_valid_q <= {func_stage_valid_q[FUNC_LATENCY-2:0], select_func_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < FMA_PIPES; p++) begin
      fma_stage_slot_q[p] <= {fma_stage_slot_q[p][FMA_LATENCY-2:0], operand_tag[p][7:5]};
      fma_stage_pos_q[p]  <= {fma_stage_pos_q[p][FMA_LATENCY-2:0], operand_tag[p][4:0]};
    end
    func_stage_slot_q <= {func_stage_slot_q[FUNC_LATENCY-2:0], func_operand_tag[6:4]};
    func_stage_pos_q  <= {func_stage_pos_q[FUNC_LATENCY-2:0], func_operand_tag[3:0]};
  end

  // Results wake their dependants for a pick one cycle before the write
  logic [SLOTS-1:0][DEP_BITS-1:0] avail_set;

  always_comb begin
    avail_set = '0;
    for (int p = 0; p < FMA_PIPES; p++) begin
      if (fma_stage_valid_q[p][FMA_LATENCY-2]) begin
        avail_set[fma_stage_slot_q[p][FMA_LATENCY-2]][int'(fma_stage_pos_q[p][FMA_LATENCY-2])] = 1'b1;
      end
    end
    if (func_stage_valid_q[FUNC_LATENCY-2]) begin
      avail_set[func_stage_slot_q[FUNC_LATENCY-2]][F_OPS + int'(func_stage_pos_q[FUNC_LATENCY-2])] = 1'b1;
    end
  end

  // Write-back controls for the next cycle
  logic [FMA_PIPES-1:0][SLOTS-1:0]          wb_fma_slot_next;
  logic [FMA_PIPES-1:0][WRITABLE_WORDS-1:0] wb_fma_dest_next;
  logic [FMA_PIPES-1:0][2:0]                wb_fma_decision_next;
  logic [FMA_PIPES-1:0]                     wb_fma_final_next;
  logic [FMA_PIPES-1:0]                     wb_fma_zero_next;
  logic [FMA_PIPES-1:0]                     wb_fma_payoff_next;
  logic [FMA_PIPES-1:0]                     wb_fma_m2_zero_next;
  logic [FMA_PIPES-1:0][31:0]               wb_fma_uu_next;
  logic [SLOTS-1:0]                         wb_func_slot_next;
  logic [WRITABLE_WORDS-1:0]                wb_func_dest_next;

  // Only the write-back fields of a row are read here
  /* verilator lint_off UNUSEDSIGNAL */
  always_comb begin
    fma_row_t row;
    func_row_t urow;
    logic [SLOT_BITS-1:0] slot;

    for (int p = 0; p < FMA_PIPES; p++) begin
      slot = fma_stage_slot_q[p][FMA_LATENCY-1];
      row = '0;
      for (int pos = 0; pos < F_OPS; pos++) begin
        if (fma_stage_pos_q[p][FMA_LATENCY-1] == F_BITS'(pos)) begin
          row = fma_row(branch_q[slot], fallback_q[slot], last_q[slot], pos);
        end
      end
      for (int w = 0; w < WRITABLE_WORDS; w++) begin
        wb_fma_dest_next[p][w] = row.dest == 4'(w);
      end
      wb_fma_slot_next[p]     = SLOTS'(1) << slot;
      wb_fma_decision_next[p] = row.decision;
      wb_fma_final_next[p]    = row.final_op;
      wb_fma_zero_next[p]     = row.zero_variance && zero_variance_q[slot];
      wb_fma_payoff_next[p]   = row.payoff;
      wb_fma_m2_zero_next[p]  = m2_zero_q[slot];
      wb_fma_uu_next[p]       = word_q[slot][W_UU];
    end

    slot = func_stage_slot_q[FUNC_LATENCY-1];
    urow = '0;
    for (int pos = 0; pos < U_OPS; pos++) begin
      if (func_stage_pos_q[FUNC_LATENCY-1] == U_BITS'(pos)) begin
        urow = func_row(branch_q[slot], fallback_q[slot], last_q[slot], pos);
      end
    end
    for (int w = 0; w < WRITABLE_WORDS; w++) begin
      wb_func_dest_next[w] = urow.dest == 4'(w);
    end
    wb_func_slot_next = SLOTS'(1) << slot;
  end
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_fma_valid_q  <= '0;
      wb_func_valid_q <= 1'b0;
    end else begin
      for (int p = 0; p < FMA_PIPES; p++) begin
        wb_fma_valid_q[p] <= fma_stage_valid_q[p][FMA_LATENCY-1];
      end
      wb_func_valid_q <= func_stage_valid_q[FUNC_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    wb_fma_slot_q     <= wb_fma_slot_next;
    wb_fma_dest_q     <= wb_fma_dest_next;
    wb_fma_decision_q <= wb_fma_decision_next;
    wb_fma_final_q    <= wb_fma_final_next;
    wb_fma_zero_q     <= wb_fma_zero_next;
    wb_fma_payoff_q   <= wb_fma_payoff_next;
    wb_fma_m2_zero_q  <= wb_fma_m2_zero_next;
    wb_fma_uu_q       <= wb_fma_uu_next;
    wb_func_slot_q    <= wb_func_slot_next;
    wb_func_dest_q    <= wb_func_dest_next;
  end

  // ==========================================================================
  // Step completion
  // ==========================================================================

  // Two slots can finish in one cycle, so a finished slot waits until the
  // write-back port is free. It keeps its path in flight until then.
  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] retire;

  always_comb begin
    waiting = done_now | pending_q;
    retire  = waiting & (~waiting + SLOTS'(1));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid   <= 1'b0;
      step_valid <= 1'b0;
      pay_valid  <= 1'b0;
    end else begin
      wr_valid   <= |(retire & ~last_q);
      step_valid <= |retire;
      pay_valid  <= |(retire & last_q);
    end
  end

  logic [9:0]  retire_path;
  logic [31:0] retire_y;
  logic [31:0] retire_v;
  logic        retire_quadratic;
  logic        retire_fallback;

  always_comb begin
    retire_path      = '0;
    retire_y         = '0;
    retire_v         = '0;
    retire_quadratic = 1'b0;
    retire_fallback  = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (retire[s]) begin
        retire_path      = retire_path | path_q[s];
        retire_y         = retire_y | word_q[s][W_Y];
        retire_v         = retire_v | word_q[s][W_R5];
        retire_quadratic = retire_quadratic | (branch_q[s] != BR_E);
        retire_fallback  = retire_fallback | (fallback_q[s] && branch_q[s] != BR_D);
      end
    end
  end

  // A step that finishes this cycle takes yn or pay2 from the unit output
  logic [31:0] retire_fresh_y;

  assign retire_fresh_y = fresh(retire_y, retire, WORDS'(1) << W_Y, writes);

  always_ff @(posedge clk) begin
    wr_path        <= retire_path;
    wr_data        <= {retire_fresh_y, retire_v};
    step_quadratic <= retire_quadratic;
    step_fallback  <= retire_fallback;
    pay_value      <= retire_v;
    pay_square     <= retire_fresh_y;
  end

  // ==========================================================================
  // Step start
  // ==========================================================================

  logic             path_busy;
  logic             want_start;

  always_comb begin
    path_busy = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      path_busy = path_busy | (valid_q[s] && path_q[s] == next_path);
    end
    free_slot  = ~valid_q & (valid_q + SLOTS'(1));
    want_start = next_valid && !(&valid_q) && !path_busy && draw_valid;
  end

  assign rd_valid  = want_start && !next_first;
  assign rd_path   = next_path;
  assign start     = want_start && (next_first || rd_accept);
  assign draw_take = start;

  // State words arrive two cycles after the accepted read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      load_valid_q <= 1'b0;
    end else begin
      read_valid_q <= start && !next_first;
      load_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_slot_q <= free_slot;
    load_slot_q <= read_slot_q;
  end

  // ==========================================================================
  // Slot state update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q            <= '0;
      pending_q          <= '0;
      older_q            <= '0;
      branch_known_q     <= '0;
      correction_known_q <= '0;
      fma_issued_q       <= '0;
      func_issued_q      <= '0;
      avail_q            <= '0;
    end else begin
      valid_q   <= (valid_q & ~retire) | (start ? free_slot : '0);
      pending_q <= waiting & ~retire;
      for (int s = 0; s < SLOTS; s++) begin
        if (start && free_slot[s]) begin
          older_q[s]            <= valid_q;
          branch_known_q[s]     <= 1'b0;
          correction_known_q[s] <= 1'b0;
          fma_issued_q[s]       <= '0;
          func_issued_q[s]      <= '0;
          avail_q[s]            <= '0;
        end else begin
          older_q[s]            <= older_q[s] & ~(start ? free_slot : '0);
          branch_known_q[s]     <= branch_known_q[s] | decided_branch[s];
          correction_known_q[s] <= correction_known_q[s] | decided_correction[s];
          fma_issued_q[s]       <= fma_issued_q[s] | fma_issue[s];
          func_issued_q[s]      <= func_issued_q[s] | (func_pick_slot[s] ? func_offer[s] : '0);
          avail_q[s]            <= avail_q[s] | avail_set[s];
        end
      end
    end
  end

  // Flags are only read once their decision is known, and are reset so that
  // no register holds an unknown value after reset.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        path_q[s]          <= '0;
        last_q[s]          <= 1'b0;
        branch_q[s]        <= BR_Q;
        fallback_q[s]      <= 1'b0;
        m2_zero_q[s]       <= 1'b0;
        zero_variance_q[s] <= 1'b0;
      end else if (start && free_slot[s]) begin
        path_q[s]          <= next_path;
        last_q[s]          <= next_last;
        branch_q[s]        <= BR_Q;
        fallback_q[s]      <= 1'b0;
        m2_zero_q[s]       <= 1'b0;
        zero_variance_q[s] <= 1'b0;
      end else begin
        if (decided_branch[s]) begin
          branch_q[s] <= decided_branch_value[s];
        end
        if (decided_correction[s]) begin
          fallback_q[s] <= decided_fallback[s];
        end
        if (decided_m2[s]) begin
          m2_zero_q[s] <= decided_m2_zero[s];
        end
        if (decided_p[s]) begin
          zero_variance_q[s] <= decided_zero_variance[s];
        end
      end
    end
  end

  assign idle = !(|valid_q) && !step_valid;

endmodule
