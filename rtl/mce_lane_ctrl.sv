// ----------------------------------------------------------------------------
// mce_lane_ctrl.sv   Broadcast capture, step order and reduction
// ----------------------------------------------------------------------------

module mce_lane_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             beat_valid,
  input  logic [2:0]       beat_kind,
  // Bits [255:224] hold reserved fields and the beat index
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]     beat_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic             seed_load,
  output logic [191:0]     seed_words,
  output logic             draw_flush,
  output logic             payoff_clear,

  output logic             next_valid,
  output logic [9:0]       next_path,
  output logic             next_first,
  output logic             next_last,
  input  logic             start,
  input  logic             seq_idle,

  output logic [12:0][31:0] coef,
  output logic [31:0]      tq,
  output logic [31:0]      tmax,
  output logic [31:0]      strike,
  output logic [31:0]      y0,
  output logic [31:0]      v0,
  output logic             put,

  input  logic [63:0]      sum,
  input  logic [63:0]      sum_square,
  input  logic [31:0]      quad_count,
  input  logic [31:0]      exp_count,
  input  logic [10:0]      invalid_count,
  input  logic             sum_saturated,
  input  logic             square_saturated,
  input  logic             fallback_seen,
  input  logic             payoff_idle,

  output logic             reduce_valid,
  output logic [127:0]     reduce_data,
  output logic             lane_busy,
  output logic             lane_error
);

  localparam logic [2:0] KIND_HEADER = 3'd0;
  localparam logic [2:0] KIND_COEF1  = 3'd1;
  localparam logic [2:0] KIND_COEF2  = 3'd2;
  localparam logic [2:0] KIND_COEF3  = 3'd3;
  localparam logic [2:0] KIND_SEED   = 3'd4;
  localparam logic [2:0] KIND_START  = 3'd5;

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic header_load;
  logic coef1_load;
  logic coef2_load;
  logic coef3_load;
  logic seed_beat;
  logic start_beat;

  assign header_load = beat_valid && beat_kind == KIND_HEADER;
  assign coef1_load  = beat_valid && beat_kind == KIND_COEF1;
  assign coef2_load  = beat_valid && beat_kind == KIND_COEF2;
  assign coef3_load  = beat_valid && beat_kind == KIND_COEF3;
  assign seed_beat   = beat_valid && beat_kind == KIND_SEED;
  assign start_beat  = beat_valid && beat_kind == KIND_START;

  // ==========================================================================
  // Job registers
  // ==========================================================================

  logic header_clk;
  logic coef1_clk;
  logic coef2_clk;
  logic coef3_clk;

  mce_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  mce_clock_gate u_coef1_gate (
    .clk         (clk),
    .enable      (coef1_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (coef1_clk)
  );

  mce_clock_gate u_coef2_gate (
    .clk         (clk),
    .enable      (coef2_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (coef2_clk)
  );

  mce_clock_gate u_coef3_gate (
    .clk         (clk),
    .enable      (coef3_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (coef3_clk)
  );

  logic [15:0]     steps_q;
  logic [6:0][31:0] coef1_q;
  logic [5:0][31:0] coef2_q;

  // Each gate opens only for its own beat or for reset
  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      steps_q <= '0;
      put     <= 1'b0;
      strike  <= '0;
      y0      <= '0;
      v0      <= '0;
    end else begin
      steps_q <= beat_data[47:32];
      put     <= beat_data[112];
      strike  <= beat_data[159:128];
      y0      <= beat_data[191:160];
      v0      <= beat_data[223:192];
    end
  end

  always_ff @(posedge coef1_clk) begin
    if (!rst_n) begin
      coef1_q <= '0;
    end else begin
      coef1_q <= beat_data[223:0];
    end
  end

  // Word 13 of the descriptor is reserved
  always_ff @(posedge coef2_clk) begin
    if (!rst_n) begin
      coef2_q <= '0;
    end else begin
      coef2_q <= beat_data[191:0];
    end
  end

  always_ff @(posedge coef3_clk) begin
    if (!rst_n) begin
      tq   <= '0;
      tmax <= '0;
    end else begin
      tq   <= beat_data[31:0];
      tmax <= beat_data[63:32];
    end
  end

  assign coef = {coef2_q, coef1_q};

  // ==========================================================================
  // Seeds and path count
  // ==========================================================================

  logic [10:0] path_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_count_q <= '0;
    end else if (seed_beat) begin
      path_count_q <= beat_data[202:192];
    end
  end

  assign seed_load  = seed_beat;
  assign seed_words = beat_data[191:0];
  assign draw_flush = seed_beat;

  // ==========================================================================
  // Step order
  // ==========================================================================

  // Step 0 of every path, then step 1 of every path, and so on. A start
  // with no path or no step is ignored.
  logic        job_start;
  logic        issuing_q;
  logic [9:0]  path_index_q;
  logic [15:0] step_index_q;
  logic        path_wrap;
  logic        step_wrap;

  assign job_start = start_beat && !lane_busy && path_count_q != 11'd0 && steps_q != 16'd0;
  assign path_wrap = {1'b0, path_index_q} == path_count_q - 11'd1;
  assign step_wrap = step_index_q == steps_q - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing_q    <= 1'b0;
      path_index_q <= '0;
      step_index_q <= '0;
    end else if (job_start) begin
      issuing_q    <= 1'b1;
      path_index_q <= '0;
      step_index_q <= '0;
    end else if (start) begin
      if (path_wrap) begin
        path_index_q <= '0;
        step_index_q <= step_index_q + 16'd1;
        if (step_wrap) begin
          issuing_q <= 1'b0;
        end
      end else begin
        path_index_q <= path_index_q + 10'd1;
      end
    end
  end

  assign next_valid   = issuing_q;
  assign next_path    = path_index_q;
  assign next_first   = step_index_q == 16'd0;
  assign next_last    = step_wrap;
  assign payoff_clear = job_start;

  // ==========================================================================
  // Completion and reduction
  // ==========================================================================

  typedef enum logic [1:0] {
    LANE_IDLE,
    LANE_RUN,
    LANE_SUMS,
    LANE_COUNTS
  } lane_state_t;

  lane_state_t state_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= LANE_IDLE;
    end else begin
      case (state_q)
        LANE_IDLE: begin
          if (job_start) begin
            state_q <= LANE_RUN;
          end
        end
        LANE_RUN: begin
          if (!issuing_q && seq_idle && payoff_idle) begin
            state_q <= LANE_SUMS;
          end
        end
        LANE_SUMS: begin
          state_q <= LANE_COUNTS;
        end
        default: begin
          state_q <= LANE_IDLE;
        end
      endcase
    end
  end

  always_comb begin
    reduce_valid = 1'b0;
    reduce_data  = '0;
    if (state_q == LANE_SUMS) begin
      reduce_valid = 1'b1;
      reduce_data  = {sum_square, sum};
    end
    if (state_q == LANE_COUNTS) begin
      reduce_valid        = 1'b1;
      reduce_data[31:0]   = quad_count;
      reduce_data[63:32]  = exp_count;
      reduce_data[74:64]  = invalid_count;
      reduce_data[80]     = sum_saturated;
      reduce_data[81]     = square_saturated;
      reduce_data[82]     = fallback_seen;
    end
  end

  assign lane_busy  = state_q != LANE_IDLE;
  assign lane_error = sum_saturated || square_saturated || fallback_seen || invalid_count != 11'd0;

endmodule
