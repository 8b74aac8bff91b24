// ----------------------------------------------------------------------------
// result_tb.sv   Unit testbench of the result output stage
// ----------------------------------------------------------------------------

module result_tb;

  typedef struct packed {
    logic         last;
    logic [127:0] data;
  } beat_t;

  logic          core_clk;
  logic          rst_n;
  logic          form;
  logic [15:0]   tag;
  logic [13:0]   paths;
  logic [4:0]    reject_flags;
  logic [63:0]   payoff_sum;
  logic [63:0]   square_sum;
  logic [31:0]   quad_count;
  logic [31:0]   exp_count;
  logic [13:0]   invalid_count;
  logic          payoff_saturated;
  logic          square_saturated;
  logic          martingale;
  logic [8:0]    result_flags;
  logic [31:0]   result_quad;
  logic [31:0]   result_exp;
  logic          result_sent;
  logic          result_valid;
  logic          result_last;
  logic [127:0]  result_data;
  logic          result_ready;

  mce_result u_result (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .form             (form),
    .tag              (tag),
    .paths            (paths),
    .reject_flags     (reject_flags),
    .payoff_sum       (payoff_sum),
    .square_sum       (square_sum),
    .quad_count       (quad_count),
    .exp_count        (exp_count),
    .invalid_count    (invalid_count),
    .payoff_saturated (payoff_saturated),
    .square_saturated (square_saturated),
    .martingale       (martingale),
    .result_flags     (result_flags),
    .result_quad      (result_quad),
    .result_exp       (result_exp),
    .result_sent      (result_sent),
    .result_valid     (result_valid),
    .result_last      (result_last),
    .result_data      (result_data),
    .result_ready     (result_ready)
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
    $display("result_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("result_tb: FAIL %s at %0t", what, $time);
      end
    end
  endtask

  task automatic step();
    @(posedge core_clk);
    #0.2;
  endtask

  // ==========================================================================
  // Host side
  // ==========================================================================

  // 0 toggles every cycle, 1 stalls at random, 2 is always ready, 3 is
  // rarely ready
  int ready_mode = 0;

  always @(posedge core_clk) begin
    #0.2;
    case (ready_mode)
      0:       result_ready = !result_ready;
      1:       result_ready = $urandom_range(0, 1) == 1;
      2:       result_ready = 1'b1;
      default: result_ready = $urandom_range(0, 7) == 0;
    endcase
  end

  // A beat moves at the next edge when valid and ready are both high now.
  // A beat that does not move must be there, unchanged, a cycle later.
  beat_t received[$];
  beat_t waiting;
  logic  was_waiting = 1'b0;
  int    sent_pulses = 0;
  logic  last_moved = 1'b0;

  always @(negedge core_clk) begin
    if (!rst_n) begin
      was_waiting = 1'b0;
      last_moved  = 1'b0;
    end else begin
      if (was_waiting) begin
        check(result_valid && result_last == waiting.last && result_data == waiting.data,
              "a stalled beat stays valid and unchanged");
      end
      check(result_sent == last_moved, "result_sent follows the last beat by one cycle");
      if (result_sent) begin
        sent_pulses++;
      end
      was_waiting = result_valid && !result_ready;
      waiting     = '{last: result_last, data: result_data};
      last_moved  = result_valid && result_ready && result_last;
      if (result_valid && result_ready) begin
        received.push_back('{last: result_last, data: result_data});
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  beat_t expected[$];
  int    results = 0;

  task automatic make_result(input logic rejected);
    logic [8:0] flags;
    logic       accepted;

    tag              = 16'($urandom);
    paths            = 14'($urandom_range(0, 16383));
    reject_flags     = rejected ? {4'($urandom_range(1, 15)), 1'b1} : 5'd0;
    payoff_sum       = {$urandom, $urandom};
    square_sum       = {$urandom, $urandom};
    quad_count       = $urandom;
    exp_count        = $urandom;
    invalid_count    = ($urandom_range(0, 1) == 1) ? 14'($urandom_range(1, 8192)) : 14'd0;
    payoff_saturated = $urandom_range(0, 1) == 1;
    square_saturated = $urandom_range(0, 1) == 1;
    martingale       = $urandom_range(0, 1) == 1;

    accepted = !rejected;
    flags    = {accepted && invalid_count != 0, accepted && martingale, accepted && square_saturated,
                accepted && payoff_saturated, reject_flags};
    if (accepted) begin
      expected.push_back('{last: 1'b0, data: {exp_count, quad_count, 2'd0, invalid_count, 7'd0, flags, 2'd0, paths, tag}});
      expected.push_back('{last: 1'b1, data: {square_sum, payoff_sum}});
    end else begin
      expected.push_back('{last: 1'b0, data: {64'd0, 2'd0, 14'd0, 7'd0, flags, 2'd0, paths, tag}});
      expected.push_back('{last: 1'b1, data: 128'd0});
    end

    form = 1'b1;
    #0.1;
    check(result_flags == flags, "flags for the registers");
    check(result_quad == (accepted ? quad_count : 32'd0), "quad count for the registers");
    check(result_exp == (accepted ? exp_count : 32'd0), "exp count for the registers");
    step();
    form = 1'b0;
  endtask

  // Forms a result, then waits for its last beat, as the sequencer does
  task automatic run_result(input logic rejected);
    int sent_before;
    int waited;
    sent_before = sent_pulses;
    make_result(rejected);
    waited = 0;
    while (sent_pulses == sent_before && waited < 200) begin
      step();
      waited++;
    end
    check(sent_pulses == sent_before + 1, "result_sent after the last beat");
    results++;
    repeat ($urandom_range(0, 2)) step();
  endtask

  task automatic compare_all(input string name);
    beat_t got;
    beat_t want;
    check(received.size() == expected.size(), $sformatf("%s: %0d beats received, %0d expected",
                                                          name, received.size(), expected.size()));
    while (received.size() != 0 && expected.size() != 0) begin
      got  = received.pop_front();
      want = expected.pop_front();
      check(got == want, $sformatf("%s: beat %h last %b, expected %h last %b", name, got.data, got.last,
                                   want.data, want.last));
    end
    received.delete();
    expected.delete();
  endtask

  initial begin : tests
    rst_n        = 1'b0;
    form         = 1'b0;
    result_ready = 1'b0;
    make_result(1'b0);
    expected.delete();
    repeat (3) step();
    check(!result_valid, "result_valid low in reset");
    rst_n = 1'b1;
    repeat (2) step();
    check(!result_valid, "no beat after reset");

    for (int mode = 0; mode < 4; mode++) begin
      ready_mode = mode;
      for (int round = 0; round < 60; round++) begin
        run_result($urandom_range(0, 3) == 0);
      end
      compare_all($sformatf("ready mode %0d", mode));
    end

    // Reset while a beat waits: valid drops at the first edge of the reset
    ready_mode = 3;
    make_result(1'b0);
    while (!(result_valid && !result_ready)) begin
      step();
    end
    rst_n = 1'b0;
    step();
    check(!result_valid, "result_valid drops at the first edge of a reset");
    repeat (3) step();
    rst_n = 1'b1;
    ready_mode = 2;
    repeat (6) step();
    check(!result_valid, "a discarded result does not come back");
    received.delete();
    expected.delete();
    for (int round = 0; round < 10; round++) begin
      run_result(1'b0);
    end
    compare_all("after reset");

    $display("result_tb: %0d results, %0d checks, %0d errors", results, checks, errors);
    if (errors == 0 && results == 250) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
