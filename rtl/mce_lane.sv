// ----------------------------------------------------------------------------
// mce_lane.sv   Lane top with sequencer, units and path state
// ----------------------------------------------------------------------------

module mce_lane #(
  parameter int FMA_PIPES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   lane_index,
  input  logic         bcast_valid,
  input  logic [7:0]   bcast_select,
  input  logic [2:0]   bcast_kind,
  input  logic [255:0] bcast_data,
  output logic         reduce_valid,
  output logic [127:0] reduce_data,
  output logic         lane_busy,
  output logic         lane_error,
  input  logic         scan_en,
  // Scan insertion connects the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // ==========================================================================
  // Reset and input registers
  // ==========================================================================

  // core_rst_n is already synchronized by the top. scan_en reaches the clock
  // gates directly, because shift must not wait for a register.
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  logic [2:0]   lane_index_q;
  logic         bcast_valid_q;
  logic [7:0]   bcast_select_q;
  logic [2:0]   bcast_kind_q;
  logic [255:0] bcast_data_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bcast_valid_q <= 1'b0;
    end else begin
      bcast_valid_q <= bcast_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    lane_index_q   <= lane_index;
    bcast_select_q <= bcast_select;
    bcast_kind_q   <= bcast_kind;
    bcast_data_q   <= bcast_data;
  end

  logic beat_valid;

  assign beat_valid = bcast_valid_q && bcast_select_q[lane_index_q];

  // ==========================================================================
  // Controller
  // ==========================================================================

  logic             seed_load;
  logic [191:0]     seed_words;
  logic             draw_flush;
  logic             payoff_clear;
  logic             next_valid;
  logic [9:0]       next_path;
  logic             next_first;
  logic             next_last;
  logic             start;
  logic             seq_idle;
  logic [12:0][31:0] coef;
  logic [31:0]      tq;
  logic [31:0]      tmax;
  logic [31:0]      strike;
  logic [31:0]      y0;
  logic [31:0]      v0;
  logic             put;
  logic [63:0]      sum;
  logic [63:0]      sum_square;
  logic [31:0]      quad_count;
  logic [31:0]      exp_count;
  logic [10:0]      invalid_count;
  logic             sum_saturated;
  logic             square_saturated;
  logic             fallback_seen;
  logic             payoff_idle;
  logic             reduce_valid_next;
  logic [127:0]     reduce_data_next;
  logic             lane_busy_next;
  logic             lane_error_next;

  mce_lane_ctrl u_ctrl (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_kind        (bcast_kind_q),
    .beat_data        (bcast_data_q),
    .seed_load        (seed_load),
    .seed_words       (seed_words),
    .draw_flush       (draw_flush),
    .payoff_clear     (payoff_clear),
    .next_valid       (next_valid),
    .next_path        (next_path),
    .next_first       (next_first),
    .next_last        (next_last),
    .start            (start),
    .seq_idle         (seq_idle),
    .coef             (coef),
    .tq               (tq),
    .tmax             (tmax),
    .strike           (strike),
    .y0               (y0),
    .v0               (v0),
    .put              (put),
    .sum              (sum),
    .sum_square       (sum_square),
    .quad_count       (quad_count),
    .exp_count        (exp_count),
    .invalid_count    (invalid_count),
    .sum_saturated    (sum_saturated),
    .square_saturated (square_saturated),
    .fallback_seen    (fallback_seen),
    .payoff_idle      (payoff_idle),
    .reduce_valid     (reduce_valid_next),
    .reduce_data      (reduce_data_next),
    .lane_busy        (lane_busy_next),
    .lane_error       (lane_error_next)
  );

  // ==========================================================================
  // Draws
  // ==========================================================================

  logic        rng_advance;
  logic [31:0] rng_k1;
  logic [31:0] rng_k2;
  logic        draw_valid;
  logic        draw_take;
  logic [31:0] draw_uu;
  logic [31:0] draw_omu;
  logic [31:0] draw_zv;
  logic [31:0] draw_zx;

  mce_rng u_rng (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .seed_load  (seed_load),
    .seed_words (seed_words),
    .advance    (rng_advance),
    .k1         (rng_k1),
    .k2         (rng_k2)
  );

  mce_icdf u_icdf (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .flush       (draw_flush),
    .rng_advance (rng_advance),
    .rng_k1      (rng_k1),
    .rng_k2      (rng_k2),
    .draw_valid  (draw_valid),
    .draw_take   (draw_take),
    .draw_uu     (draw_uu),
    .draw_omu    (draw_omu),
    .draw_zv     (draw_zv),
    .draw_zx     (draw_zx)
  );

  // ==========================================================================
  // Path state
  // ==========================================================================

  logic        rd_valid;
  logic [9:0]  rd_path;
  logic        rd_accept;
  logic        rd_data_valid;
  logic [63:0] rd_data;
  logic        wr_valid;
  logic [9:0]  wr_path;
  logic [63:0] wr_data;

  mce_state u_state (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .rd_valid      (rd_valid),
    .rd_path       (rd_path),
    .rd_accept     (rd_accept),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .wr_valid      (wr_valid),
    .wr_path       (wr_path),
    .wr_data       (wr_data)
  );

  // ==========================================================================
  // Sequencer and arithmetic units
  // ==========================================================================

  logic [FMA_PIPES-1:0]       fma_in_valid;
  logic [FMA_PIPES-1:0][31:0] fma_in_a;
  logic [FMA_PIPES-1:0][31:0] fma_in_b;
  logic [FMA_PIPES-1:0][31:0] fma_in_c;
  logic [FMA_PIPES-1:0]       fma_in_negate_product;
  logic [FMA_PIPES-1:0]       fma_in_negate_addend;
  logic [FMA_PIPES-1:0][7:0]  fma_in_tag;
  logic [FMA_PIPES-1:0]       fma_out_valid;
  logic [FMA_PIPES-1:0][31:0] fma_out_result;
  logic                       func_in_valid;
  logic [1:0]                 func_in_op;
  logic [31:0]                func_in_x;
  logic [7:0]                 func_in_tag;
  logic                       func_out_valid;
  logic [31:0]                func_out_result;
  logic                       step_valid;
  logic                       step_quadratic;
  logic                       step_fallback;
  logic                       pay_valid;
  logic [31:0]                pay_value;
  logic [31:0]                pay_square;

  // The sequencer tracks each operation's slot and row itself, a cycle
  // ahead of the result, so the returned tags are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FMA_PIPES-1:0][7:0]  fma_out_tag;
  logic [7:0]                 func_out_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  mce_seq #(
    .FMA_PIPES (FMA_PIPES)
  ) u_seq (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .next_valid         (next_valid),
    .next_path          (next_path),
    .next_first         (next_first),
    .next_last          (next_last),
    .start              (start),
    .coef               (coef),
    .tq                 (tq),
    .tmax               (tmax),
    .strike             (strike),
    .y0                 (y0),
    .v0                 (v0),
    .put                (put),
    .draw_valid         (draw_valid),
    .draw_take          (draw_take),
    .draw_uu            (draw_uu),
    .draw_omu           (draw_omu),
    .draw_zv            (draw_zv),
    .draw_zx            (draw_zx),
    .rd_valid           (rd_valid),
    .rd_path            (rd_path),
    .rd_accept          (rd_accept),
    .rd_data_valid      (rd_data_valid),
    .rd_data            (rd_data),
    .wr_valid           (wr_valid),
    .wr_path            (wr_path),
    .wr_data            (wr_data),
    .step_valid         (step_valid),
    .step_quadratic     (step_quadratic),
    .step_fallback      (step_fallback),
    .pay_valid          (pay_valid),
    .pay_value          (pay_value),
    .pay_square         (pay_square),
    .fma_valid          (fma_in_valid),
    .fma_a              (fma_in_a),
    .fma_b              (fma_in_b),
    .fma_c              (fma_in_c),
    .fma_negate_product (fma_in_negate_product),
    .fma_negate_addend  (fma_in_negate_addend),
    .fma_tag            (fma_in_tag),
    .fma_out_valid      (fma_out_valid),
    .fma_result         (fma_out_result),
    .func_valid         (func_in_valid),
    .func_op            (func_in_op),
    .func_x             (func_in_x),
    .func_tag           (func_in_tag),
    .func_out_valid     (func_out_valid),
    .func_result        (func_out_result),
    .idle               (seq_idle)
  );

  for (genvar p = 0; p < FMA_PIPES; p++) begin : g_fma
    mce_fma #(
      .TAG_WIDTH (8)
    ) u_fma (
      .clk               (core_clk),
      .rst_n             (rst_n),
      .in_valid          (fma_in_valid[p]),
      .in_a              (fma_in_a[p]),
      .in_b              (fma_in_b[p]),
      .in_c              (fma_in_c[p]),
      .in_negate_product (fma_in_negate_product[p]),
      .in_negate_addend  (fma_in_negate_addend[p]),
      .in_tag            (fma_in_tag[p]),
      .out_valid         (fma_out_valid[p]),
      .out_result        (fma_out_result[p]),
      .out_tag           (fma_out_tag[p])
    );
  end

  mce_func #(
    .TAG_WIDTH (8)
  ) u_func (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .in_valid   (func_in_valid),
    .in_op      (func_in_op),
    .in_x       (func_in_x),
    .in_tag     (func_in_tag),
    .out_valid  (func_out_valid),
    .out_result (func_out_result),
    .out_tag    (func_out_tag)
  );

  // ==========================================================================
  // Payoff
  // ==========================================================================

  mce_payoff u_payoff (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .clear            (payoff_clear),
    .pay_valid        (pay_valid),
    .pay_value        (pay_value),
    .pay_square       (pay_square),
    .step_valid       (step_valid),
    .step_quadratic   (step_quadratic),
    .step_fallback    (step_fallback),
    .sum              (sum),
    .sum_square       (sum_square),
    .quad_count       (quad_count),
    .exp_count        (exp_count),
    .invalid_count    (invalid_count),
    .sum_saturated    (sum_saturated),
    .square_saturated (square_saturated),
    .fallback_seen    (fallback_seen),
    .idle             (payoff_idle)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reduce_valid <= 1'b0;
      lane_busy    <= 1'b0;
      lane_error   <= 1'b0;
    end else begin
      reduce_valid <= reduce_valid_next;
      lane_busy    <= lane_busy_next;
      lane_error   <= lane_error_next;
    end
  end

  always_ff @(posedge core_clk) begin
    reduce_data <= reduce_data_next;
  end

  assign scan_out = '0;

endmodule
