// ----------------------------------------------------------------------------
// reduce_tb.sv   Unit testbench of the lane reduction
// ----------------------------------------------------------------------------

module reduce_tb;

  logic               core_clk;
  logic               rst_n;
  logic               job_start;
  logic [7:0]         take_mask;
  logic [7:0]         reduce_valid;
  logic [7:0][127:0]  reduce_data;
  logic               reduce_done;
  logic [63:0]        payoff_sum;
  logic [63:0]        square_sum;
  logic [31:0]        quad_count;
  logic [31:0]        exp_count;
  logic [13:0]        invalid_count;
  logic               payoff_saturated;
  logic               square_saturated;
  logic               martingale;

  mce_reduce u_reduce (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .job_start        (job_start),
    .take_mask        (take_mask),
    .reduce_valid     (reduce_valid),
    .reduce_data      (reduce_data),
    .reduce_done      (reduce_done),
    .payoff_sum       (payoff_sum),
    .square_sum       (square_sum),
    .quad_count       (quad_count),
    .exp_count        (exp_count),
    .invalid_count    (invalid_count),
    .payoff_saturated (payoff_saturated),
    .square_saturated (square_saturated),
    .martingale       (martingale)
  );

  // ==========================================================================
  // Clock, watchdog and result
  // ==========================================================================

  initial core_clk = 1'b0;
  always #0.625 core_clk = ~core_clk;

  int errors = 0;
  int checks = 0;

  initial begin
    #1000000;
    $display("reduce_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("reduce_tb: FAIL %s at %0t", what, $time);
      end
    end
  endtask

  task automatic step();
    @(posedge core_clk);
    #0.2;
  endtask

  // ==========================================================================
  // Lane reports
  // ==========================================================================

  localparam logic [63:0] ALL_ONES = '1;

  logic [7:0][63:0] lane_payoff;
  logic [7:0][63:0] lane_square;
  logic [7:0][31:0] lane_quad;
  logic [7:0][31:0] lane_exp;
  logic [7:0][10:0] lane_invalid;
  logic [7:0][2:0]  lane_flags;
  int               report_at [8];

  function automatic logic [63:0] random_sum(input int style);
    case (style)
      0:       return 64'd0;
      1:       return ALL_ONES - 64'($urandom_range(0, 3));
      2:       return ALL_ONES >> $urandom_range(1, 4);
      default: return {$urandom, $urandom};
    endcase
  endfunction

  task automatic draw_lane(input int lane, input int style);
    lane_payoff[lane]  = random_sum(style == 0 ? $urandom_range(0, 3) : style);
    lane_square[lane]  = random_sum(style == 0 ? $urandom_range(0, 3) : style);
    lane_quad[lane]    = $urandom_range(0, 32'h20000000);
    lane_exp[lane]     = $urandom_range(0, 32'h20000000);
    lane_invalid[lane] = 11'($urandom_range(0, 1024));
    lane_flags[lane]   = 3'($urandom_range(0, 7)) & 3'($urandom_range(0, 7));
  endtask

  // Junk in the unused bits of the second beat must not matter
  function automatic logic [127:0] second_beat(input int lane);
    logic [127:0] beat;
    beat         = {$urandom, $urandom, $urandom, $urandom};
    beat[31:0]   = lane_quad[lane];
    beat[63:32]  = lane_exp[lane];
    beat[74:64]  = lane_invalid[lane];
    beat[82:80]  = lane_flags[lane];
    return beat;
  endfunction

  // Each lane sends its two beats back to back at its own cycle
  task automatic run_reports(input logic [7:0] lanes);
    int last;
    last = 0;
    foreach (report_at[lane]) begin
      if (lanes[lane] && report_at[lane] > last) begin
        last = report_at[lane];
      end
    end
    for (int cycle = 0; cycle <= last + 1; cycle++) begin
      reduce_valid = 8'd0;
      for (int lane = 0; lane < 8; lane++) begin
        reduce_data[lane] = {$urandom, $urandom, $urandom, $urandom};
        if (lanes[lane] && cycle == report_at[lane]) begin
          reduce_valid[lane] = 1'b1;
          reduce_data[lane]  = {lane_square[lane], lane_payoff[lane]};
        end else if (lanes[lane] && cycle == report_at[lane] + 1) begin
          reduce_valid[lane] = 1'b1;
          reduce_data[lane]  = second_beat(lane);
        end
      end
      step();
      check(!reduce_done, "no result before the last lane has reported");
    end
    reduce_valid = 8'd0;
  endtask

  // ==========================================================================
  // Reference
  // ==========================================================================

  task automatic check_result(input logic [7:0] lanes, input string name);
    logic [66:0] payoff_total;
    logic [66:0] square_total;
    logic [31:0] quad_total;
    logic [31:0] exp_total;
    logic [13:0] invalid_total;
    logic [2:0]  flag_total;
    logic [63:0] payoff_expected;
    logic [63:0] square_expected;

    payoff_total  = '0;
    square_total  = '0;
    quad_total    = '0;
    exp_total     = '0;
    invalid_total = '0;
    flag_total    = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane]) begin
        payoff_total  += 67'(lane_payoff[lane]);
        square_total  += 67'(lane_square[lane]);
        quad_total    += lane_quad[lane];
        exp_total     += lane_exp[lane];
        invalid_total += 14'(lane_invalid[lane]);
        flag_total    |= lane_flags[lane];
      end
    end
    payoff_expected = (payoff_total > 67'(ALL_ONES)) ? ALL_ONES : payoff_total[63:0];
    square_expected = (square_total > 67'(ALL_ONES)) ? ALL_ONES : square_total[63:0];

    check(payoff_sum == payoff_expected, $sformatf("%s payoff sum %h, expected %h", name, payoff_sum, payoff_expected));
    check(square_sum == square_expected, $sformatf("%s square sum %h, expected %h", name, square_sum, square_expected));
    check(payoff_saturated == ((payoff_total > 67'(ALL_ONES)) | flag_total[0]), $sformatf("%s payoff saturated", name));
    check(square_saturated == ((square_total > 67'(ALL_ONES)) | flag_total[1]), $sformatf("%s square saturated", name));
    check(martingale == flag_total[2], $sformatf("%s martingale", name));
    check(quad_count == quad_total, $sformatf("%s quad count %0d, expected %0d", name, quad_count, quad_total));
    check(exp_count == exp_total, $sformatf("%s exp count %0d, expected %0d", name, exp_count, exp_total));
    check(invalid_count == invalid_total, $sformatf("%s invalid count %0d, expected %0d", name, invalid_count, invalid_total));
  endtask

  // ==========================================================================
  // Jobs
  // ==========================================================================

  int done_seen = 0;

  always @(negedge core_clk) begin
    if (rst_n && reduce_done) begin
      done_seen++;
    end
  end

  task automatic run_job(input logic [7:0] lanes, input int style, input int spread, input string name);
    int done_before;
    int waited;

    // Lanes that take no part get fresh numbers too, to show they are left out
    for (int lane = 0; lane < 8; lane++) begin
      draw_lane(lane, style);
      report_at[lane] = $urandom_range(0, spread);
    end

    take_mask = lanes;
    job_start = 1'b1;
    step();
    job_start = 1'b0;
    repeat ($urandom_range(1, 4)) step();

    done_before = done_seen;
    run_reports(lanes);
    waited = 0;
    while (done_seen == done_before && waited < 10) begin
      step();
      waited++;
    end
    check(done_seen == done_before + 1, $sformatf("%s reduce_done once", name));
    check_result(lanes, name);

    // The result holds until the next job starts
    repeat ($urandom_range(0, 6)) step();
    check_result(lanes, {name, " held"});
    check(done_seen == done_before + 1, $sformatf("%s no second reduce_done", name));
  endtask

  // Stale lanes: every lane reports a big job, then a job on fewer lanes
  task automatic run_pair(input logic [7:0] lanes, input string name);
    run_job(8'hFF, 3, 6, {name, " all lanes"});
    run_job(lanes, 0, 6, name);
  endtask

  initial begin : tests
    rst_n        = 1'b0;
    job_start    = 1'b0;
    take_mask    = 8'd0;
    reduce_valid = 8'd0;
    reduce_data  = '0;
    repeat (4) step();
    rst_n = 1'b1;
    step();

    // Saturation at the edge
    for (int lane = 0; lane < 8; lane++) begin
      draw_lane(lane, 0);
    end
    run_job(8'h01, 1, 0, "one lane near the top");
    run_job(8'hFF, 1, 0, "eight lanes near the top");
    run_job(8'hFF, 2, 3, "eight eighths");
    run_job(8'h81, 2, 2, "two halves");

    // Exactly 2^64 - 1 does not overflow
    run_job(8'h03, 0, 0, "warm-up");
    lane_payoff[0] = ALL_ONES - 64'd5;
    lane_payoff[1] = 64'd5;
    lane_square[0] = ALL_ONES - 64'd5;
    lane_square[1] = 64'd6;
    lane_flags[0]  = 3'd0;
    lane_flags[1]  = 3'd0;
    report_at[0]   = 1;
    report_at[1]   = 1;
    take_mask      = 8'h03;
    job_start      = 1'b1;
    step();
    job_start = 1'b0;
    run_reports(8'h03);
    repeat (4) step();
    check(payoff_sum == ALL_ONES && !payoff_saturated, "sum of exactly 2^64 - 1 is not saturated");
    check(square_sum == ALL_ONES && square_saturated, "sum of 2^64 overflows");

    // Every lane alone, after all lanes held larger numbers
    for (int lane = 0; lane < 8; lane++) begin
      run_pair(8'(1 << lane), $sformatf("lane %0d alone", lane));
    end

    // Simultaneous reports, then spread reports, random masks
    for (int round = 0; round < 200; round++) begin
      if (round % 5 == 0) begin
        run_pair(8'($urandom_range(1, 255)), $sformatf("round %0d", round));
      end else begin
        run_job(8'($urandom_range(1, 255)), $urandom_range(0, 3), (round % 2 == 0) ? 0 : 20,
                $sformatf("round %0d", round));
      end
    end

    $display("reduce_tb: %0d results, %0d checks, %0d errors", done_seen, checks, errors);
    if (errors == 0 && done_seen > 200) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
