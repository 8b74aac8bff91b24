// ----------------------------------------------------------------------------
// payoff_tb.sv   Unit testbench of the payoff accumulator
// ----------------------------------------------------------------------------

module payoff_tb;

  logic        clk;
  logic        rst_n;
  logic        clear;
  logic        pay_valid;
  logic [31:0] pay_value;
  logic [31:0] pay_square;
  logic        step_valid;
  logic        step_quadratic;
  logic        step_fallback;
  logic [63:0] sum;
  logic [63:0] sum_square;
  logic [31:0] quad_count;
  logic [31:0] exp_count;
  logic [10:0] invalid_count;
  logic        sum_saturated;
  logic        square_saturated;
  logic        fallback_seen;
  logic        idle;

  mce_payoff u_payoff (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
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
    .idle             (idle)
  );

  // ==========================================================================
  // Clock, watchdog and result
  // ==========================================================================

  initial clk = 1'b0;
  always #1 clk = ~clk;

  int errors = 0;
  int checks = 0;

  initial begin
    #3000000;
    $display("payoff_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("payoff_tb: FAIL %s at %0t", what, $time);
      end
    end
  endtask

  // ==========================================================================
  // Reference rules
  // ==========================================================================

  localparam logic [63:0] ALL_ONES = '1;

  // floor(x * 2^32), formed as a 128-bit product so that no bit is lost
  // before the truncation. Negative values and NaN give zero, as in the
  // reference model.
  function automatic logic [64:0] fixed_of(input logic [31:0] x);
    logic [127:0] wide;
    int           exponent;

    exponent = int'(x[30:23]);
    if (x[31] || exponent == 0 || (exponent == 255 && x[22:0] != 0)) begin
      return '0;
    end
    if (exponent >= 159) begin
      return {1'b1, ALL_ONES};
    end
    wide = 128'({1'b1, x[22:0]}) << 64;
    if (exponent >= 118) begin
      wide = wide << (exponent - 118);
    end else begin
      wide = wide >> (118 - exponent);
    end
    return {1'b0, wide[127:64]};
  endfunction

  logic [63:0] model_sum;
  logic [63:0] model_square;
  logic        model_sum_saturated;
  logic        model_square_saturated;
  int          model_invalid;
  int          model_quad;
  int          model_exp;
  logic        model_fallback;

  task automatic model_clear();
    model_sum              = '0;
    model_square           = '0;
    model_sum_saturated    = 1'b0;
    model_square_saturated = 1'b0;
    model_invalid          = 0;
    model_quad             = 0;
    model_exp              = 0;
    model_fallback         = 1'b0;
  endtask

  task automatic model_add(inout logic [63:0] total, inout logic saturated,
                           input logic [31:0] x);
    logic [64:0] value;
    logic [64:0] wide_sum;

    value    = fixed_of(x);
    check(value === mce_model_pkg::to_fixed(x), $sformatf("testbench conversion of %08h agrees with the model", x));
    wide_sum = {1'b0, total} + {1'b0, value[63:0]};
    if (value[64] || wide_sum[64]) begin
      total     = ALL_ONES;
      saturated = 1'b1;
    end else begin
      total = wide_sum[63:0];
    end
  endtask

  task automatic model_payoff(input logic [31:0] value, input logic [31:0] square);
    if (value[30:23] == 8'hFF) begin
      model_invalid++;
    end else begin
      model_add(model_sum, model_sum_saturated, value);
      model_add(model_square, model_square_saturated, square);
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic step();
    @(posedge clk);
    #0.5;
  endtask

  task automatic quiet();
    clear          = 1'b0;
    pay_valid      = 1'b0;
    pay_value      = '0;
    pay_square     = '0;
    step_valid     = 1'b0;
    step_quadratic = 1'b0;
    step_fallback  = 1'b0;
  endtask

  task automatic drain();
    quiet();
    repeat (3) step();
    check(idle, "idle after the last payoff");
  endtask

  task automatic compare(input string what);
    check(sum === model_sum, {what, ": sum"});
    check(sum_square === model_square, {what, ": sum_square"});
    check(sum_saturated === model_sum_saturated, {what, ": sum_saturated"});
    check(square_saturated === model_square_saturated, {what, ": square_saturated"});
    check(invalid_count === 11'(model_invalid), {what, ": invalid_count"});
    check(quad_count === 32'(model_quad), {what, ": quad_count"});
    check(exp_count === 32'(model_exp), {what, ": exp_count"});
    check(fallback_seen === model_fallback, {what, ": fallback_seen"});
  endtask

  task automatic send(input logic [31:0] value, input logic [31:0] square);
    pay_valid  = 1'b1;
    pay_value  = value;
    pay_square = square;
    model_payoff(value, square);
    step();
    pay_valid = 1'b0;
  endtask

  task automatic do_clear();
    quiet();
    clear = 1'b1;
    model_clear();
    step();
    clear = 1'b0;
    step();
    compare("clear");
  endtask

  function automatic logic [31:0] random_payoff();
    int choice;

    choice = $urandom_range(15);
    if (choice == 0) begin
      return {1'b0, 8'hFF, 23'($urandom_range(3))};
    end
    if (choice == 1) begin
      return {1'b0, 8'($urandom_range(150, 160)), 23'($urandom)};
    end
    return {1'b0, 8'($urandom_range(90, 134)), 23'($urandom)};
  endfunction

  initial begin
    quiet();
    model_clear();
    rst_n = 1'b0;
    repeat (3) step();
    rst_n = 1'b1;
    step();
    compare("reset");
    check(idle, "idle after reset");
    check(!$isunknown({sum, sum_square, quad_count, exp_count, invalid_count, sum_saturated,
                       square_saturated, fallback_seen, idle}), "outputs known after reset");

    // Conversion by truncation
    send(32'h3FC00000, 32'h40100000);
    drain();
    compare("1.5 and 2.25");
    check(sum === 64'h00000001_80000000, "1.5 in 32.32");
    check(sum_square === 64'h00000002_40000000, "2.25 in 32.32");
    send(32'h2F000000, 32'h2F800001);
    drain();
    compare("2^-33 truncated to zero, 2^-32 kept");
    send(32'h3F800001, 32'h00400000);
    drain();
    compare("1 + 2^-23 and a subnormal");
    send(32'h4F7FFFFF, 32'h80000000);
    drain();
    compare("largest value below 2^32 and -0");

    // Invalid payoffs
    do_clear();
    send(32'h7FC00000, 32'h7FC00000);
    send(32'h7F800000, 32'h7F800000);
    send(32'hFF800000, 32'h7F800000);
    send(32'h7F800001, 32'h3F800000);
    send(32'h3F800000, 32'h7FC00000);
    drain();
    compare("NaN and infinite payoffs");
    check(invalid_count == 11'd4, "four invalid paths");
    check(sum == 64'h00000001_00000000 && sum_square == 64'd0, "invalid paths add nothing, a NaN square adds zero");

    // A single payoff of 2^32 or more, and an infinite square
    do_clear();
    send(32'h3F800000, 32'h3F800000);
    send(32'h4F800000, 32'h7F800000);
    drain();
    compare("payoff of 2^32 with an infinite square");
    check(sum == ALL_ONES && sum_saturated, "2^32 saturates the sum");
    check(sum_square == ALL_ONES && square_saturated, "infinity saturates the sum of squares");
    do_clear();
    send(32'h40000000, 32'h5F800000);
    drain();
    compare("square of 2^64");
    check(!sum_saturated && square_saturated, "only the sum of squares saturates");

    // Sums that overflow, and saturation staying sticky
    do_clear();
    send(32'h4F7FFFFF, 32'h3F800000);
    send(32'h437F0000, 32'h3F800000);
    drain();
    check(sum == 64'hFFFFFFFF_00000000 && !sum_saturated, "2^32 - 1 fits without saturation");
    send(32'h3F800000, 32'h4F7FFFFF);
    drain();
    compare("sum overflow by one");
    check(sum == ALL_ONES && sum_saturated && !square_saturated, "carry out saturates the sum");
    for (int count = 0; count < 300; count++) begin
      send(32'h4F7FFFFF, 32'h4F7FFFFF);
    end
    drain();
    compare("sum overflow");
    check(sum == ALL_ONES && sum_saturated, "overflow saturates the sum");
    send(32'h00000000, 32'h00000000);
    send(32'h3F800000, 32'h3F800000);
    send(32'h7FC00000, 32'h7FC00000);
    drain();
    compare("saturation stays");
    check(sum == ALL_ONES && sum_saturated && square_saturated, "sticky saturation");

    // Step counts and the fallback flag
    do_clear();
    for (int count = 0; count < 500; count++) begin
      step_valid     = ($urandom_range(3) != 0);
      step_quadratic = 1'($urandom_range(1));
      step_fallback  = ($urandom_range(99) == 0);
      if (step_valid && step_quadratic) begin
        model_quad++;
      end
      if (step_valid && !step_quadratic) begin
        model_exp++;
      end
      if (step_valid && step_fallback) begin
        model_fallback = 1'b1;
      end
      step();
    end
    step_valid    = 1'b0;
    step_fallback = 1'b1;
    step();
    drain();
    compare("step counts");
    check(quad_count + exp_count > 32'd300, "steps were counted");

    // Counts past 2^18: every bit up to 18 of both counts carries once
    do_clear();
    step_valid     = 1'b1;
    step_fallback  = 1'b0;
    step_quadratic = 1'b0;
    repeat ((1 << 18) + 7) begin
      model_exp++;
      step();
    end
    step_quadratic = 1'b1;
    repeat ((1 << 18) + 5) begin
      model_quad++;
      step();
    end
    step_valid = 1'b0;
    drain();
    compare("counts past 2^18");
    check(exp_count == 32'h00040007 && quad_count == 32'h00040005, "bit 18 of both counts set");

    // Clear in the middle of a payoff drops it
    send(32'h3F800000, 32'h3F800000);
    quiet();
    clear = 1'b1;
    model_clear();
    step();
    clear = 1'b0;
    drain();
    compare("clear drops a payoff in flight");

    // Random payoffs on every cycle or with gaps, with steps beside them
    for (int round = 0; round < 4; round++) begin
      do_clear();
      for (int count = 0; count < 3000; count++) begin
        logic [31:0] value;
        logic [31:0] square;

        value  = random_payoff();
        square = random_payoff();
        pay_valid      = ($urandom_range(round) == 0);
        pay_value      = value;
        pay_square     = square;
        step_valid     = 1'($urandom_range(1));
        step_quadratic = 1'($urandom_range(1));
        step_fallback  = 1'b0;
        if (pay_valid) begin
          model_payoff(value, square);
        end
        if (step_valid && step_quadratic) begin
          model_quad++;
        end
        if (step_valid && !step_quadratic) begin
          model_exp++;
        end
        #0.1;
        check(!idle || !pay_valid, "busy while a payoff enters");
        step();
      end
      drain();
      compare("random payoffs");
    end

    $display("payoff_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
