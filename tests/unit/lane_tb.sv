// ----------------------------------------------------------------------------
// lane_tb.sv   Lane bench against the reference lane model
// ----------------------------------------------------------------------------

module lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mce_num_pkg::*;
  import mce_model_pkg::*;

  parameter int FMA_PIPES = 2;

  localparam logic [2:0] LANE = 3'd5;

  localparam logic [2:0] KIND_HEADER = 3'd0;
  localparam logic [2:0] KIND_COEF1  = 3'd1;
  localparam logic [2:0] KIND_COEF2  = 3'd2;
  localparam logic [2:0] KIND_COEF3  = 3'd3;
  localparam logic [2:0] KIND_SEED   = 3'd4;
  localparam logic [2:0] KIND_START  = 3'd5;

  localparam real GOAL_CYCLES_PER_STEP = 12.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         bcast_valid;
  logic [7:0]   bcast_select;
  logic [2:0]   bcast_kind;
  logic [255:0] bcast_data;
  logic         reduce_valid;
  logic [127:0] reduce_data;
  logic         lane_busy;
  logic         lane_error;
  logic [3:0]   scan_out;

  always #0.625 core_clk = !core_clk;

  // The lane is built with its default FMA_PIPES. The rate sweep of the
  // runner overrides it in a copy of this file.
  mce_lane dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lane_index   (LANE),
    .bcast_valid  (bcast_valid),
    .bcast_select (bcast_select),
    .bcast_kind   (bcast_kind),
    .bcast_data   (bcast_data),
    .reduce_valid (reduce_valid),
    .reduce_data  (reduce_data),
    .lane_busy    (lane_busy),
    .lane_error   (lane_error),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Cycle count and output monitors
  // ==========================================================================

  longint      cycle = 0;
  int          errors = 0;
  logic        out_of_reset = 1'b0;
  logic [127:0] beats [$];
  longint      beat_cycles [$];
  longint      start_cycle;
  logic        busy_seen = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Failures are counted and the verdict printed before the final $error, so
  // that a simulator which stops at $error still ends with the verdict line.
  task automatic fail(input string message);
    $display("lane_tb: FAIL %s", message);
    errors++;
  endtask

  // Start beats and reduction beats are stamped by the same process, so the
  // cycles between them do not depend on the simulator's event order.
  always @(posedge core_clk) begin
    if (bcast_valid && bcast_kind == KIND_START && bcast_select[LANE]) begin
      start_cycle = cycle;
    end
    if (out_of_reset) begin
      if ($isunknown({reduce_valid, lane_busy, lane_error, scan_out})) begin
        fail($sformatf("unknown value on a lane output at cycle %0d", cycle));
      end
      if (reduce_valid) begin
        if ($isunknown(reduce_data)) begin
          fail($sformatf("unknown reduction data at cycle %0d", cycle));
        end
        if (!lane_busy) begin
          fail($sformatf("reduction beat without lane_busy at cycle %0d", cycle));
        end
        beats.push_back(reduce_data);
        beat_cycles.push_back(cycle);
      end
      if (scan_out != 4'd0) begin
        fail("scan_out is not tied low");
      end
    end
  end

  // ==========================================================================
  // Broadcast
  // ==========================================================================

  task automatic send_beat(input logic [2:0] kind, input logic [255:0] data, input logic [7:0] select);
    bcast_valid  <= 1'b1;
    bcast_select <= select;
    bcast_kind   <= kind;
    bcast_data   <= data;
    @(posedge core_clk);
    bcast_valid  <= 1'b0;
    bcast_select <= '0;
    bcast_kind   <= '0;
    bcast_data   <= '0;
  endtask

  // A job for this lane and, interleaved, a seed beat for another lane that
  // this lane must ignore
  task automatic broadcast_job(input descriptor_t job,
                               input seed_words_t seeds,
                               input int unsigned paths);
    logic [255:0] seed_beat;
    logic [7:0] mine;

    mine = 8'(1) << LANE;
    send_beat(KIND_HEADER, job[0], 8'hFF);
    send_beat(KIND_COEF1, job[1], 8'hFF);
    send_beat(KIND_COEF2, job[2], 8'hFF);
    send_beat(KIND_COEF3, job[3], 8'hFF);
    seed_beat = '0;
    seed_beat[255:203] = '1;
    seed_beat[202:192] = 11'd1023;
    send_beat(KIND_SEED, seed_beat, ~mine);
    seed_beat = '0;
    for (int w = 0; w < 6; w++) begin
      seed_beat[32*w +: 32] = seeds[w];
    end
    seed_beat[202:192] = 11'(paths);
    send_beat(KIND_SEED, seed_beat, mine);
    repeat (3) @(posedge core_clk);
    send_beat(KIND_START, '1, mine);
  endtask

  // ==========================================================================
  // One job: broadcast, wait for the reduction, compare with the model
  // ==========================================================================

  // Returns the cycles from the start beat to the first reduction beat
  task automatic run_job(input string name,
                         input real kappa, input real theta, input real xi, input real rho,
                         input real dt, input int unsigned paths, input int unsigned steps,
                         input logic [3:0] kind, input real spot, input real strike_real,
                         input real v0, input real rate, input logic [63:0] seed,
                         output longint cycles);
    coef_words_t words;
    descriptor_t job;
    header_t header;
    seed_words_t seeds;
    beat_pair_t expected;
    longint waited;
    logic [31:0] strike_word;
    logic [31:0] y0_word;

    words = host_coefficients(kappa, theta, xi, rho, dt);
    strike_word = real_to_fp32(strike_real * $exp(-rate * dt * steps));
    y0_word = real_to_fp32($ln(spot));
    job = pack_descriptor(16'h1234, 14'(paths), 16'(steps), seed, kind, strike_word, y0_word,
                          real_to_fp32(v0), words);
    header = decode_header(job[0]);
    seeds = lane_seeds(seed, int'(LANE));
    expected = model_lane(header, words, seeds, paths);

    beats.delete();
    beat_cycles.delete();
    busy_seen = 1'b0;
    broadcast_job(job, seeds, paths);

    waited = 0;
    while (beats.size() < 2 && waited < 400 * longint'(paths) * longint'(steps) + 2000) begin
      @(posedge core_clk);
      waited++;
      if (lane_busy) begin
        busy_seen = 1'b1;
      end
    end
    @(posedge core_clk);

    if (beats.size() != 2) begin
      fail($sformatf("%s: %0d reduction beats after %0d cycles", name, beats.size(), waited));
      cycles = 0;
      return;
    end
    if (beat_cycles[1] != beat_cycles[0] + 1) begin
      fail($sformatf("%s: reduction beats not in consecutive cycles", name));
    end
    if (lane_busy || !busy_seen) begin
      fail($sformatf("%s: lane_busy not high from the start beat to the second reduction beat", name));
    end
    if (beats[0] !== expected[0] || beats[1] !== expected[1]) begin
      fail($sformatf("%s: reduction differs from the model\n  beat 0 %h\n  model  %h\n  beat 1 %h\n  model  %h",
             name, beats[0], expected[0], beats[1], expected[1]));
    end
    if (lane_error !== (expected[1][80] | expected[1][81] | expected[1][82] | (expected[1][74:64] != 0))) begin
      fail($sformatf("%s: lane_error %b does not match the reduction flags", name, lane_error));
    end
    cycles = beat_cycles[0] - start_cycle;
    $display("%s: %0d paths x %0d steps, %0d quadratic, %0d exponential, %0d invalid, flags %b, %0d cycles",
             name, paths, steps, beats[1][31:0], beats[1][63:32], beats[1][74:64], beats[1][82:80],
             cycles);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  string test;
  longint cycles_short;
  longint cycles_long;
  longint cycles;
  real per_step;

  task automatic reset_lane();
    core_rst_n   <= 1'b0;
    bcast_valid  <= 1'b0;
    bcast_select <= '0;
    bcast_kind   <= '0;
    bcast_data   <= '0;
    repeat (40) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (3) @(posedge core_clk);
    out_of_reset = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    reset_lane();

    case (test)
      // Standard parameters, mostly the quadratic branch
      "basic": begin
        run_job("basic call", 2.0, 0.04, 0.5, -0.7, 1.0/16, 13, 4, 4'd0, 1.0, 1.0, 0.04, 0.03,
                64'h0123456789ABCDEF, cycles);
        run_job("basic put", 2.0, 0.04, 0.5, -0.7, 1.0/16, 9, 3, 4'd1, 1.0, 1.1, 0.04, 0.03,
                64'h5EED5EED00000001, cycles);
      end

      // Each branch and drift, the clamp, the flags and a non-finite payoff
      "branches": begin
        run_job("high psi", 1.0, 0.01, 1.0, -0.5, 0.25, 16, 4, 4'd0, 1.0, 1.0, 0.01, 0.02,
                64'h00000000DEADBEEF, cycles);
        run_job("xi zero", 2.0, 0.04, 0.0, -0.7, 0.1, 8, 3, 4'd1, 1.0, 1.0, 0.04, 0.03,
                64'h1111222233334444, cycles);
        run_job("twenty years", 2.0, 0.2, 1.0, 0.5, 20.0, 12, 1, 4'd0, 1.0, 1.0, 0.2, 0.0,
                64'h9999888877776666, cycles);
        run_job("twenty years E", 2.0, 0.2, 2.0, 0.5, 20.0, 12, 2, 4'd1, 1.0, 1.0, 0.2, 0.0,
                64'h9999888877776667, cycles);
        run_job("theta zero", 3.0, 0.0, 0.3, -0.5, 0.5, 10, 6, 4'd0, 1.0, 0.9, 0.0001, 0.0,
                64'hABCDEF0123456789, cycles);
        run_job("out of money", 2.0, 0.04, 0.5, -0.7, 0.05, 11, 2, 4'd0, 1.0, 3.0, 0.04, 0.03,
                64'h0000000000000007, cycles);
        run_job("overflow", 2.0, 0.04, 0.5, -0.7, 0.05, 6, 2, 4'd0, 2.7e43, 1.0, 0.04, 0.0,
                64'h0000000000000042, cycles);
      end

      // One path and three paths, where the steps of a path never overlap
      "few_paths": begin
        run_job("one path", 2.0, 0.04, 0.5, -0.7, 0.1, 1, 5, 4'd0, 1.0, 1.0, 0.04, 0.03,
                64'h0000000000000001, cycles);
        run_job("three paths", 1.0, 0.01, 1.0, -0.5, 0.25, 3, 7, 4'd1, 1.0, 1.0, 0.01, 0.02,
                64'h0000000000000003, cycles);
      end

      // One path runs alone, so each step waits for the previous one. The
      // write-back of a step comes one cycle before the next step's read.
      "latency": begin
        run_job("latency short", 2.0, 0.04, 0.5, -0.7, 1.0/50, 1, 4, 4'd0, 1.0, 1.0, 0.04, 0.03,
                64'h000000000000000A, cycles_short);
        run_job("latency long", 2.0, 0.04, 0.5, -0.7, 1.0/50, 1, 12, 4'd0, 1.0, 1.0, 0.04, 0.03,
                64'h000000000000000A, cycles_long);
        per_step = real'(cycles_long - cycles_short) / 8.0;
        $display("FIGURE lane_step_latency %.1f", per_step - 1.0);
      end

      // A lane with no path ignores the start, then a job runs normally
      "no_paths": begin
        broadcast_job(pack_descriptor(16'h0, 14'd0, 16'd2, 64'd5, 4'd0, FP_ONE, FP_ZERO,
                                      real_to_fp32(0.04), host_coefficients(2.0, 0.04, 0.5, -0.7, 0.1)),
                      lane_seeds(64'd5, int'(LANE)), 0);
        repeat (200) @(posedge core_clk);
        if (busy_seen || lane_busy || beats.size() != 0) begin
          fail("a lane with no path went busy or sent a reduction");
        end
        run_job("after empty", 2.0, 0.04, 0.5, -0.7, 0.1, 5, 2, 4'd0, 1.0, 1.0, 0.04, 0.03,
                64'h0000000000000005, cycles);
      end

      // Steady-state rate from two jobs that differ only in their step count
      "rate": begin
        run_job("rate short", 2.0, 0.04, 0.5, -0.7, 1.0/50, 64, 8, 4'd0, 1.0, 1.0, 0.04, 0.03,
                64'h0000C0FFEE000001, cycles_short);
        run_job("rate long", 2.0, 0.04, 0.5, -0.7, 1.0/50, 64, 24, 4'd0, 1.0, 1.0, 0.04, 0.03,
                64'h0000C0FFEE000001, cycles_long);
        per_step = real'(cycles_long - cycles_short) / real'(64 * 16);
        $display("FIGURE lane_cycles_per_step %.3f", per_step);
        $display("FIGURE lane_path_steps_per_kcycle %.1f", 1000.0 / per_step);
        if (per_step > GOAL_CYCLES_PER_STEP) begin
          fail($sformatf("%.3f cycles per step misses the goal of %.1f", per_step, GOAL_CYCLES_PER_STEP));
        end
      end

      // The exponential branch at the same rate
      "rate_exp": begin
        run_job("exp short", 1.0, 0.01, 1.0, -0.5, 0.05, 64, 8, 4'd0, 1.0, 1.0, 0.01, 0.02,
                64'h0000C0FFEE000002, cycles_short);
        run_job("exp long", 1.0, 0.01, 1.0, -0.5, 0.05, 64, 24, 4'd0, 1.0, 1.0, 0.01, 0.02,
                64'h0000C0FFEE000002, cycles_long);
        per_step = real'(cycles_long - cycles_short) / real'(64 * 16);
        $display("FIGURE lane_cycles_per_step_exp %.3f", per_step);
        if (per_step > GOAL_CYCLES_PER_STEP) begin
          fail($sformatf("%.3f cycles per step misses the goal of %.1f", per_step, GOAL_CYCLES_PER_STEP));
        end
      end

      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("lane_tb: FAIL watchdog expired");
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

endmodule
