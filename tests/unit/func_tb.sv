// ----------------------------------------------------------------------------
// func_tb.sv   Unit bench of the function unit
// ----------------------------------------------------------------------------

module func_tb;
  import mce_num_pkg::*;

  localparam int TAG_WIDTH    = 8;
  localparam int LATENCY      = 6;
  localparam int REPORT_LIMIT = 20;
  localparam int WATCHDOG_NS  = 200_000_000;

  // ==========================================================================
  // Clock, reset, unit
  // ==========================================================================

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic [1:0]           in_op = '0;
  logic [31:0]          in_x = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic                 out_valid;
  logic [31:0]          out_result;
  logic [TAG_WIDTH-1:0] out_tag;

  always #5 clk = ~clk;

  mce_func #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_op      (in_op),
    .in_x       (in_x),
    .in_tag     (in_tag),
    .out_valid  (out_valid),
    .out_result (out_result),
    .out_tag    (out_tag)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so both simulators see the same vectors for a seed
  logic [63:0] random_state = 64'h5851F42D4C957F2D;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic logic random_bit();
    logic [31:0] word;

    word = random32();
    return word[0];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // ==========================================================================
  // Issue and check
  // ==========================================================================

  logic [LATENCY-1:0]                expect_valid = '0;
  logic [LATENCY-1:0][31:0]          expect_result;
  logic [LATENCY-1:0][TAG_WIDTH-1:0] expect_tag;
  logic [LATENCY-1:0][1:0]           expect_op;
  logic [LATENCY-1:0][31:0]          expect_x;

  int issued = 0;
  int checked = 0;
  int errors = 0;
  int gap_percent = 25;

  always @(posedge clk) begin
    if (!rst_n) begin
      expect_valid <= '0;
    end else begin
      expect_valid  <= {expect_valid[LATENCY-2:0], in_valid};
      expect_result <= {expect_result[LATENCY-2:0], func32(in_op, in_x)};
      expect_tag    <= {expect_tag[LATENCY-2:0], in_tag};
      expect_op     <= {expect_op[LATENCY-2:0], in_op};
      expect_x      <= {expect_x[LATENCY-2:0], in_x};
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (out_valid !== expect_valid[LATENCY-1]) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("ERROR valid: got %b, expected %b", out_valid, expect_valid[LATENCY-1]);
        end
      end else if (expect_valid[LATENCY-1]) begin
        checked++;
        if (out_result !== expect_result[LATENCY-1] || out_tag !== expect_tag[LATENCY-1]) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("ERROR func op=%0d x=%h: got %h tag %h, expected %h tag %h",
                     expect_op[LATENCY-1], expect_x[LATENCY-1], out_result, out_tag,
                     expect_result[LATENCY-1], expect_tag[LATENCY-1]);
          end
        end
      end
    end
  end

  // Gap cycles carry random operands, which the unit must ignore
  task automatic issue(input logic [1:0] op, input logic [31:0] x);
    while (random_below(100) < gap_percent) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_op = 2'(random32());
      in_x = random32();
    end
    @(negedge clk);
    in_valid = 1'b1;
    in_op = op;
    in_x = x;
    in_tag = TAG_WIDTH'(issued);
    issued++;
  endtask

  task automatic issue_all(input logic [31:0] x);
    for (int op = 0; op < 4; op++) begin
      issue(2'(op), x);
    end
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  localparam logic [31:0] DRAW_ENDS [5] = '{32'h00000000, 32'h000001FF, 32'h7FFFFE00,
                                             32'h80000000, 32'hFFFFFFFF};

  task automatic directed_cases();
    // Special values through every operation
    issue_all(32'h00000000);
    issue_all(32'h80000000);
    issue_all(32'h00000001);
    issue_all(32'h807FFFFF);
    issue_all(32'h7F800000);
    issue_all(32'hFF800000);
    issue_all(32'h7FC00000);
    issue_all(32'h7F800001);
    issue_all(32'hFFFFFFFF);
    issue_all(32'hFFC00000);
    issue_all(32'h00800000);
    issue_all(32'h80800000);
    issue_all(32'h7F7FFFFF);
    issue_all(32'hFF7FFFFF);
    issue_all(32'hBF800000);

    // Reciprocal and square root at 1, 2, just below 2 and around
    for (int op = 0; op < 2; op++) begin
      issue(2'(op), 32'h3F800000);
      issue(2'(op), 32'h40000000);
      issue(2'(op), 32'h3FFFFFFF);
      issue(2'(op), 32'h3F800001);
      issue(2'(op), 32'h3F7FFFFF);
      issue(2'(op), 32'h40800000);
      issue(2'(op), 32'h407FFFFF);
      issue(2'(op), 32'h3F000000);
      issue(2'(op), 32'hC0000000);
      issue(2'(op), 32'hBFFFFFFF);
    end

    // Reciprocal at the ends of the exponent range, results near 2^-126
    issue(OP_RCP, 32'h7E800000);
    issue(OP_RCP, 32'h7E800001);
    issue(OP_RCP, 32'h7E7FFFFF);
    issue(OP_RCP, 32'h7EFFFFFF);
    issue(OP_RCP, 32'h7F000000);
    issue(OP_RCP, 32'hFE800000);
    issue(OP_RCP, 32'h00800001);
    issue(OP_RCP, 32'h00FFFFFF);

    // Logarithm at 1, beside it and at the edges of the series window
    issue(OP_LOG, 32'h3F800000);
    issue(OP_LOG, 32'h3F800001);
    issue(OP_LOG, 32'h3F7FFFFF);
    issue(OP_LOG, 32'h3F800002);
    issue(OP_LOG, 32'h3F7FFFFE);
    issue(OP_LOG, 32'h3F80FFFF);
    issue(OP_LOG, 32'h3F810000);
    issue(OP_LOG, 32'h3F7F0000);
    issue(OP_LOG, 32'h3F7EFFFF);
    issue(OP_LOG, 32'h40000000);
    issue(OP_LOG, 32'h3F000000);
    issue(OP_LOG, 32'h3FC00000);
    issue(OP_LOG, 32'h3FBFFFFF);

    // Exponential at 0, at the overflow and underflow thresholds, at 128
    issue(OP_EXP, 32'h00000000);
    issue(OP_EXP, 32'h80000000);
    for (int step = -24; step <= 24; step++) begin
      issue(OP_EXP, 32'h42B17218 + 32'(step));
      issue(OP_EXP, 32'hC2AEAC50 + 32'(step));
    end
    issue(OP_EXP, 32'h42FFFFFF);
    issue(OP_EXP, 32'h43000000);
    issue(OP_EXP, 32'hC2FFFFFF);
    issue(OP_EXP, 32'hC3000000);
    issue(OP_EXP, 32'h31FFFFFF);
    issue(OP_EXP, 32'h32000000);
    issue(OP_EXP, 32'hB2000000);
    issue(OP_EXP, 32'h3F800000);
    issue(OP_EXP, 32'hBF800000);
    issue(OP_EXP, 32'h3F317218);
    issue(OP_EXP, 32'hBF317218);

    // Uniform operands at the ends of the draw range
    foreach (DRAW_ENDS[point]) begin
      issue_all(uniform32(DRAW_ENDS[point]));
      issue_all(one_minus_uniform32(DRAW_ENDS[point]));
    end

    // Both ends of every table segment
    for (int segment = 0; segment < 128; segment++) begin
      issue(OP_RCP, {9'h07F, 7'(segment), 16'h0000});
      issue(OP_RCP, {9'h07F, 7'(segment), 16'hFFFF});
      issue(OP_SQRT, {9'h07F, 7'(segment), 16'h0000});
      issue(OP_SQRT, {9'h080, 7'(segment), 16'hFFFF});
      issue(OP_LOG, {9'h07F, 7'(segment), 16'h0000});
      issue(OP_LOG, {9'h0A0, 7'(segment), 16'hFFFF});
      issue(OP_EXP, {9'h07F, 7'(segment), 16'h0000});
      issue(OP_EXP, {9'h182, 7'(segment), 16'hFFFF});
    end
  endtask

  // ==========================================================================
  // Random cases
  // ==========================================================================

  task automatic random_case();
    logic [1:0]  op;
    logic [31:0] x;
    int          biased;

    op = 2'(random32());
    x = random32();

    case (random_below(6))
      // Exponents where every operation computes
      1: begin
        biased = 100 + random_below(40);
        x[30:23] = 8'(biased);
      end
      // Logarithm close to 1
      2: begin
        op = OP_LOG;
        x[31] = 1'b0;
        x[30:23] = random_bit() ? 8'd126 : 8'd127;
        if (random_bit()) begin
          x[22:16] = x[23] ? 7'h00 : 7'h7F;
        end
      end
      // Uniform operands as the step program forms them
      3: begin
        x = random_bit() ? uniform32(random32()) : one_minus_uniform32(random32());
      end
      // Positive moderate values
      4: begin
        x[31] = 1'b0;
        x[30:23] = 8'(64 + random_below(128));
      end
      // Full exponent range of normals
      5: begin
        x[30:23] = 8'(1 + random_below(254));
      end
      // Raw bit patterns
      default: begin
      end
    endcase

    issue(op, x);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int          vectors = 100000;
  int          seed = 1;
  int          sweep_count = 0;
  int          sweep_op = 0;
  logic [31:0] sweep_x = 32'h3F800000;
  logic [31:0] sweep_step = 32'd1;

  initial begin
    void'($value$plusargs("vectors=%d", vectors));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h9E3779B97F4A7C15);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    directed_cases();

    // Optional dense sweep of one operation, issued back to back
    if ($value$plusargs("sweep_count=%d", sweep_count)) begin
      void'($value$plusargs("sweep_op=%d", sweep_op));
      void'($value$plusargs("sweep_start=%h", sweep_x));
      void'($value$plusargs("sweep_step=%h", sweep_step));
      gap_percent = 0;
      for (int index = 0; index < sweep_count; index++) begin
        issue(2'(sweep_op), sweep_x);
        sweep_x = sweep_x + sweep_step;
      end
    end

    // Back to back, then with gaps
    gap_percent = 0;
    for (int index = 0; index < vectors / 2; index++) begin
      random_case();
    end
    gap_percent = 25;
    for (int index = vectors / 2; index < vectors; index++) begin
      random_case();
    end

    // Reset in flight drops every pending result
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 1) @(negedge clk);
    gap_percent = 0;
    random_case();
    random_case();
    @(negedge clk);
    in_valid = 1'b0;
    rst_n = 1'b0;
    issued -= 2;
    @(negedge clk);
    rst_n = 1'b1;

    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);

    $display("func_tb: %0d issued, %0d checked, %0d errors", issued, checked, errors);
    if (errors == 0 && checked == issued && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("func_tb: watchdog expired after %0d checked", checked);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
