// ----------------------------------------------------------------------------
// mce_reduce.sv   Reduction of the lanes' sums, counts and flags
// ----------------------------------------------------------------------------

module mce_reduce (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               job_start,
  input  logic [7:0]         take_mask,
  input  logic [7:0]         reduce_valid,
  input  logic [7:0][127:0]  reduce_data,

  output logic               reduce_done,
  output logic [63:0]        payoff_sum,
  output logic [63:0]        square_sum,
  output logic [31:0]        quad_count,
  output logic [31:0]        exp_count,
  output logic [13:0]        invalid_count,
  output logic               payoff_saturated,
  output logic               square_saturated,
  output logic               martingale
);

  // Eight 64-bit sums stay below 2^67
  localparam int WIDE = 67;

  // ==========================================================================
  // Lane capture
  // ==========================================================================

  // Every capture register is cleared as a job starts, when no lane sends,
  // so lanes that take no part add zero and the tree needs no mask.
  logic [7:0]         expect_second_q;
  logic [7:0]         reported_q;
  logic [7:0][127:0]  first_beat_q;
  logic [7:0][77:0]   second_beat_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n || job_start) begin
      expect_second_q <= 8'd0;
      reported_q      <= 8'd0;
    end else begin
      expect_second_q <= expect_second_q ^ reduce_valid;
      reported_q      <= reported_q | (reduce_valid & expect_second_q);
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic         first_clk;
    logic         second_clk;
    logic [127:0] beat;
    logic [127:0] first_data_q;
    logic [77:0]  second_data_q;

    assign beat = reduce_valid[lane] ? reduce_data[lane] : 128'd0;

    mce_clock_gate u_first_gate (
      .clk         (core_clk),
      .enable      ((reduce_valid[lane] & !expect_second_q[lane]) | job_start | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    mce_clock_gate u_second_gate (
      .clk         (core_clk),
      .enable      ((reduce_valid[lane] & expect_second_q[lane]) | job_start | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_data_q <= beat;
    end

    // Flags [82:80], invalid count [74:64], branch counts [63:0]
    always_ff @(posedge second_clk) begin
      second_data_q <= {beat[82:80], beat[74:0]};
    end

    assign first_beat_q[lane]  = first_data_q;
    assign second_beat_q[lane] = second_data_q;
  end

  // ==========================================================================
  // Collection
  // ==========================================================================

  logic armed_q;
  logic collect;
  logic total_q;
  logic done_q;

  assign collect = armed_q & (reported_q == take_mask);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      total_q <= 1'b0;
      done_q  <= 1'b0;
    end else begin
      armed_q <= job_start | (armed_q & !collect);
      total_q <= collect;
      done_q  <= total_q;
    end
  end

  assign reduce_done = done_q;

  // ==========================================================================
  // Tree, first stage
  // ==========================================================================

  // One carry-save level
  function automatic logic [1:0][WIDE-1:0] carry_save(input logic [WIDE-1:0] a,
                                                      input logic [WIDE-1:0] b,
                                                      input logic [WIDE-1:0] c);
    logic [1:0][WIDE-1:0] rows;
    rows[0] = a ^ b ^ c;
    rows[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return rows;
  endfunction

  // Eight rows to two in four carry-save levels
  function automatic logic [1:0][WIDE-1:0] compress(input logic [7:0][WIDE-1:0] rows);
    logic [1:0][WIDE-1:0] level_a;
    logic [1:0][WIDE-1:0] level_b;
    logic [1:0][WIDE-1:0] level_c;
    logic [1:0][WIDE-1:0] level_d;
    logic [1:0][WIDE-1:0] level_e;
    logic [1:0][WIDE-1:0] level_f;
    level_a = carry_save(rows[0], rows[1], rows[2]);
    level_b = carry_save(rows[3], rows[4], rows[5]);
    level_c = carry_save(level_a[0], level_a[1], level_b[0]);
    level_d = carry_save(level_b[1], rows[6], rows[7]);
    level_e = carry_save(level_c[0], level_c[1], level_d[0]);
    level_f = carry_save(level_e[0], level_e[1], level_d[1]);
    return level_f;
  endfunction

  logic [7:0][WIDE-1:0] payoff_rows;
  logic [7:0][WIDE-1:0] square_rows;
  logic [7:0][WIDE-1:0] quad_rows;
  logic [7:0][WIDE-1:0] exp_rows;
  logic [7:0][WIDE-1:0] invalid_rows;
  logic [1:0][WIDE-1:0] quad_pair;
  logic [1:0][WIDE-1:0] exp_pair;
  logic [1:0][WIDE-1:0] invalid_pair;
  logic [31:0]          quad_total;
  logic [31:0]          exp_total;
  logic [13:0]          invalid_total;
  logic [2:0]           flag_total;

  always_comb begin
    flag_total = 3'd0;
    for (int lane = 0; lane < 8; lane++) begin
      payoff_rows[lane]  = WIDE'(first_beat_q[lane][63:0]);
      square_rows[lane]  = WIDE'(first_beat_q[lane][127:64]);
      quad_rows[lane]    = WIDE'(second_beat_q[lane][31:0]);
      exp_rows[lane]     = WIDE'(second_beat_q[lane][63:32]);
      invalid_rows[lane] = WIDE'(second_beat_q[lane][74:64]);
      flag_total         = flag_total | second_beat_q[lane][77:75];
    end
  end

  // Counts are short enough to finish in this stage
  assign quad_pair     = compress(quad_rows);
  assign exp_pair      = compress(exp_rows);
  assign invalid_pair  = compress(invalid_rows);
  assign quad_total    = 32'(quad_pair[0] + quad_pair[1]);
  assign exp_total     = 32'(exp_pair[0] + exp_pair[1]);
  assign invalid_total = 14'(invalid_pair[0] + invalid_pair[1]);

  logic                 stage_clk;
  logic [1:0][WIDE-1:0] payoff_stage_q;
  logic [1:0][WIDE-1:0] square_stage_q;
  logic [31:0]          quad_q;
  logic [31:0]          exp_q;
  logic [13:0]          invalid_q;
  logic [2:0]           flag_q;

  mce_clock_gate u_stage_gate (
    .clk         (core_clk),
    .enable      (collect | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    payoff_stage_q <= compress(payoff_rows);
    square_stage_q <= compress(square_rows);
    quad_q         <= quad_total;
    exp_q          <= exp_total;
    invalid_q      <= invalid_total;
    flag_q         <= flag_total;
  end

  // ==========================================================================
  // Tree, second stage
  // ==========================================================================

  // The totals hold until the next job's collection, which comes only after
  // this job's result has gone out
  logic [WIDE-1:0] payoff_full;
  logic [WIDE-1:0] square_full;
  logic            payoff_overflow;
  logic            square_overflow;
  logic            total_clk;
  logic [63:0]     payoff_q;
  logic [63:0]     square_q;
  logic            payoff_saturated_q;
  logic            square_saturated_q;

  assign payoff_full     = payoff_stage_q[0] + payoff_stage_q[1];
  assign square_full     = square_stage_q[0] + square_stage_q[1];
  assign payoff_overflow = |payoff_full[WIDE-1:64];
  assign square_overflow = |square_full[WIDE-1:64];

  mce_clock_gate u_total_gate (
    .clk         (core_clk),
    .enable      (total_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    payoff_q           <= payoff_overflow ? {64{1'b1}} : payoff_full[63:0];
    square_q           <= square_overflow ? {64{1'b1}} : square_full[63:0];
    payoff_saturated_q <= payoff_overflow | flag_q[0];
    square_saturated_q <= square_overflow | flag_q[1];
  end

  assign payoff_sum       = payoff_q;
  assign square_sum       = square_q;
  assign payoff_saturated = payoff_saturated_q;
  assign square_saturated = square_saturated_q;
  assign martingale       = flag_q[2];
  assign quad_count       = quad_q;
  assign exp_count        = exp_q;
  assign invalid_count    = invalid_q;

endmodule
