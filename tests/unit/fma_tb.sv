// ----------------------------------------------------------------------------
// fma_tb.sv   Unit bench of the fused multiply-add pipe
// ----------------------------------------------------------------------------

module fma_tb;
  import mce_num_pkg::*;

  localparam int TAG_WIDTH     = 8;
  localparam int LATENCY       = 4;
  localparam int REPORT_LIMIT  = 20;
  localparam int WATCHDOG_NS   = 100_000_000;

  // ==========================================================================
  // Clock, reset, unit
  // ==========================================================================

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic [31:0]          in_a = '0;
  logic [31:0]          in_b = '0;
  logic [31:0]          in_c = '0;
  logic                 in_negate_product = 1'b0;
  logic                 in_negate_addend = 1'b0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic                 out_valid;
  logic [31:0]          out_result;
  logic [TAG_WIDTH-1:0] out_tag;

  always #5 clk = ~clk;

  mce_fma #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_a              (in_a),
    .in_b              (in_b),
    .in_c              (in_c),
    .in_negate_product (in_negate_product),
    .in_negate_addend  (in_negate_addend),
    .in_tag            (in_tag),
    .out_valid         (out_valid),
    .out_result        (out_result),
    .out_tag           (out_tag)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so both simulators see the same vectors for a seed
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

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

  function automatic logic [31:0] pack(input logic sign, input int exponent,
                                       input logic [22:0] fraction);
    int clamped;

    clamped = exponent < 1 ? 1 : (exponent > 254 ? 254 : exponent);
    return {sign, 8'(clamped), fraction};
  endfunction

  function automatic logic [31:0] special_value();
    case (random_below(14))
      0:       return 32'h00000000;
      1:       return 32'h80000000;
      2:       return 32'h7F800000;
      3:       return 32'hFF800000;
      4:       return 32'h7FC00000;
      5:       return 32'h7F800001;
      6:       return 32'hFFFFFFFF;
      7:       return {random_bit(), 8'h00, 23'(random32())};
      8:       return 32'h00800000;
      9:       return 32'h80800000;
      10:      return 32'h7F7FFFFF;
      11:      return 32'hFF7FFFFF;
      12:      return 32'h3F800000;
      default: return 32'hBF800000;
    endcase
  endfunction

  // ==========================================================================
  // Issue and check
  // ==========================================================================

  logic [LATENCY-1:0]                expect_valid = '0;
  logic [LATENCY-1:0][31:0]          expect_result;
  logic [LATENCY-1:0][TAG_WIDTH-1:0] expect_tag;
  logic [LATENCY-1:0][31:0]          expect_a;
  logic [LATENCY-1:0][31:0]          expect_b;
  logic [LATENCY-1:0][31:0]          expect_c;
  logic [LATENCY-1:0][1:0]           expect_negate;

  int issued = 0;
  int checked = 0;
  int errors = 0;
  int gap_percent = 25;

  always @(posedge clk) begin
    if (!rst_n) begin
      expect_valid <= '0;
    end else begin
      expect_valid  <= {expect_valid[LATENCY-2:0], in_valid};
      expect_result <= {expect_result[LATENCY-2:0],
                        fma32(in_a, in_b, in_c, in_negate_product, in_negate_addend)};
      expect_tag    <= {expect_tag[LATENCY-2:0], in_tag};
      expect_a      <= {expect_a[LATENCY-2:0], in_a};
      expect_b      <= {expect_b[LATENCY-2:0], in_b};
      expect_c      <= {expect_c[LATENCY-2:0], in_c};
      expect_negate <= {expect_negate[LATENCY-2:0], {in_negate_product, in_negate_addend}};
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
            $display("ERROR fma a=%h b=%h c=%h np=%b nc=%b: got %h tag %h, expected %h tag %h",
                     expect_a[LATENCY-1], expect_b[LATENCY-1], expect_c[LATENCY-1],
                     expect_negate[LATENCY-1][1], expect_negate[LATENCY-1][0],
                     out_result, out_tag, expect_result[LATENCY-1], expect_tag[LATENCY-1]);
          end
        end
      end
    end
  end

  // Gap cycles carry random operands, which the unit must ignore
  task automatic issue(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                       input logic negate_product, input logic negate_addend);
    while (random_below(100) < gap_percent) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_a = random32();
      in_b = random32();
      in_c = random32();
    end
    @(negedge clk);
    in_valid = 1'b1;
    in_a = a;
    in_b = b;
    in_c = c;
    in_negate_product = negate_product;
    in_negate_addend = negate_addend;
    in_tag = TAG_WIDTH'(issued);
    issued++;
  endtask

  // Every sign combination of one operand triple
  task automatic issue_signs(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    for (int pattern = 0; pattern < 32; pattern++) begin
      issue({a[31] ^ pattern[0], a[30:0]}, {b[31] ^ pattern[1], b[30:0]},
            {c[31] ^ pattern[2], c[30:0]}, pattern[3], pattern[4]);
    end
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  task automatic directed_cases();
    // Zeros of both signs
    issue_signs(32'h00000000, 32'h3F800000, 32'h00000000);
    issue_signs(32'h00000000, 32'h00000000, 32'h00000000);
    issue_signs(32'h40400000, 32'h40A00000, 32'h00000000);
    issue_signs(32'h00000000, 32'h40A00000, 32'h3FC00000);

    // Subnormal inputs read as zero
    issue_signs(32'h00000001, 32'h3F800000, 32'h3F800000);
    issue_signs(32'h007FFFFF, 32'h7F000000, 32'h00000000);
    issue_signs(32'h3F800000, 32'h3F800000, 32'h00400000);
    issue_signs(32'h00400000, 32'h00000001, 32'h00000003);
    issue_signs(32'h00000001, 32'h7F800000, 32'h3F800000);

    // Exact cancellation gives +0
    issue(32'h40400000, 32'h40A00000, 32'h41700000, 1'b0, 1'b1);
    issue(32'h40400000, 32'h40A00000, 32'h41700000, 1'b1, 1'b0);
    issue(32'hC0400000, 32'h40A00000, 32'h41700000, 1'b0, 1'b0);
    issue(32'h3F800001, 32'h3F800001, 32'hBF800002, 1'b0, 1'b0);
    issue(32'h00800000, 32'h3F800000, 32'h80800000, 1'b0, 1'b0);

    // Massive cancellation, a few bits left
    issue(32'h3F800001, 32'h3F800001, 32'hBF800002, 1'b0, 1'b0);
    issue(32'h3F800001, 32'h3F7FFFFF, 32'hBF800000, 1'b0, 1'b0);
    issue(32'h3FFFFFFF, 32'h3FFFFFFF, 32'hC0800000, 1'b0, 1'b0);
    issue(32'h4B7FFFFF, 32'h4B7FFFFF, 32'hD6FFFFFE, 1'b0, 1'b0);
    issue(32'h3F7FFFFF, 32'h3F7FFFFF, 32'h3F7FFFFE, 1'b1, 1'b0);

    // Addend far larger than the product, near and past the window edge
    for (int offset = -4; offset <= 30; offset++) begin
      issue(32'h3F800001, 32'h3FFFFFFF, pack(1'b0, 127 + 25 + offset, 23'h000000), 1'b0, 1'b0);
      issue(32'h3F800001, 32'h3FFFFFFF, pack(1'b0, 127 + 25 + offset, 23'h000000), 1'b1, 1'b0);
      issue(32'h3FFFFFFF, 32'h3FFFFFFF, pack(1'b1, 127 + 24 + offset, 23'h000001), 1'b0, 1'b0);
      issue(32'h3F800000, 32'h3F800000, pack(1'b1, 127 + 24 + offset, 23'h000000), 1'b0, 1'b0);
    end
    issue(32'h3F800000, 32'h3F800000, 32'h7F000000, 1'b0, 1'b0);
    issue(32'h3F800000, 32'h3F800000, 32'h7F000000, 1'b1, 1'b0);
    issue(32'h00800000, 32'h00800000, 32'h7F7FFFFF, 1'b1, 1'b0);

    // Addend far smaller than the product, both signs, ties at half an ulp
    for (int offset = -4; offset <= 30; offset++) begin
      issue(32'h3F800000, 32'h3F800000, pack(1'b0, 127 - 23 - offset, 23'h000000), 1'b0, 1'b0);
      issue(32'h3F800000, 32'h3F800000, pack(1'b1, 127 - 23 - offset, 23'h000000), 1'b0, 1'b0);
      issue(32'h3F800001, 32'h3F800000, pack(1'b1, 127 - 23 - offset, 23'h000000), 1'b0, 1'b0);
      issue(32'h3F800001, 32'h3F800001, pack(1'b1, 127 - 23 - offset, 23'h7FFFFF), 1'b0, 1'b0);
    end
    issue(32'h7F000000, 32'h3F800000, 32'h00800000, 1'b0, 1'b1);
    issue(32'h3F800000, 32'h3F800000, 32'h33000000, 1'b0, 1'b1);
    issue(32'h3F800000, 32'h3F800000, 32'h33000001, 1'b0, 1'b1);
    issue(32'h3F800001, 32'h3F800000, 32'h33800000, 1'b0, 1'b0);

    // Rounding up into the next binade
    issue(32'h3FFFFFFF, 32'h3F800001, 32'h00000000, 1'b0, 1'b0);
    issue(32'h3F7FFFFF, 32'h3F800000, 32'h33000000, 1'b0, 1'b0);
    issue(32'h4B7FFFFF, 32'h3F800000, 32'h3F000000, 1'b0, 1'b0);
    issue(32'h4B7FFFFF, 32'h3F800000, 32'h3F000000, 1'b1, 1'b1);

    // Overflow to infinity, directly and through rounding
    issue(32'h7F000000, 32'h40000000, 32'h00000000, 1'b0, 1'b0);
    issue(32'h7F000000, 32'h40000000, 32'h00000000, 1'b1, 1'b0);
    issue(32'h7F7FFFFF, 32'h7F7FFFFF, 32'hFF7FFFFF, 1'b0, 1'b0);
    issue(32'h7F7FFFFF, 32'h3F800000, 32'h73000000, 1'b0, 1'b0);
    issue(32'h7F7FFFFF, 32'h3F800000, 32'h72FFFFFF, 1'b0, 1'b0);
    issue(32'h7F7FFFFF, 32'h3F800000, 32'h7F7FFFFF, 1'b0, 1'b0);
    issue(32'h7F7FFFFF, 32'h3F800000, 32'h7F7FFFFF, 1'b1, 1'b1);

    // Around 2^-126, before and after rounding
    issue(32'h3F7FFFFE, 32'h00800001, 32'h00000000, 1'b0, 1'b0);
    issue(32'h3F7FFFFF, 32'h00800000, 32'h00000000, 1'b0, 1'b0);
    issue(32'h3F7FFFFF, 32'h00800000, 32'h00000000, 1'b1, 1'b0);
    issue(32'h3F800001, 32'h00FFFFFF, 32'h80800001, 1'b0, 1'b0);
    issue(32'h3F800001, 32'h00800000, 32'h81000000, 1'b0, 1'b0);
    issue(32'h3F7FFFFF, 32'h01000000, 32'h80800000, 1'b0, 1'b0);
    issue(32'h3F7FFFFF, 32'h00800001, 32'h80FFFFFF, 1'b0, 1'b0);
    issue(32'h00800000, 32'h3F800000, 32'h00000000, 1'b0, 1'b0);
    issue(32'h00800000, 32'h3F000000, 32'h00000000, 1'b0, 1'b0);
    issue(32'h0D800000, 32'h12000000, 32'h00000000, 1'b1, 1'b0);
    issue(32'h01000000, 32'h01000000, 32'h00800000, 1'b0, 1'b1);

    // Infinity times zero, infinity minus infinity, infinities
    issue_signs(32'h7F800000, 32'h00000000, 32'h3F800000);
    issue_signs(32'h00000000, 32'h7F800000, 32'h7F800000);
    issue_signs(32'h7F800000, 32'h00400000, 32'h00000000);
    issue_signs(32'h7F800000, 32'h3F800000, 32'h7F800000);
    issue_signs(32'h3F800000, 32'h3F800000, 32'h7F800000);
    issue_signs(32'h7F800000, 32'h7F800000, 32'h7F7FFFFF);

    // NaN in every position, quiet and signalling, with other specials
    issue_signs(32'h7FC00000, 32'h3F800000, 32'h3F800000);
    issue_signs(32'h3F800000, 32'h7F800001, 32'h3F800000);
    issue_signs(32'h3F800000, 32'h3F800000, 32'h7FBFFFFF);
    issue_signs(32'h7FC00000, 32'h00000000, 32'h7F800000);
    issue_signs(32'h7F800000, 32'h00000000, 32'h7FC00000);
    issue_signs(32'hFFFFFFFF, 32'h7F800000, 32'hFF800000);
  endtask

  // ==========================================================================
  // Random cases
  // ==========================================================================

  task automatic random_case();
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic        negate_product;
    logic        negate_addend;
    logic [31:0] product;
    int          exponent_a;
    int          exponent_b;
    int          exponent_c;
    int          delta;

    a = random32();
    b = random32();
    c = random32();
    negate_product = random_bit();
    negate_addend = random_bit();

    case (random_below(9))
      // Exponent distance across the whole window
      1: begin
        exponent_a = 1 + random_below(254);
        exponent_b = 1 + random_below(254);
        exponent_c = exponent_a + exponent_b - 100 - (random_below(130) - 30);
        a = pack(a[31], exponent_a, a[22:0]);
        b = pack(b[31], exponent_b, b[22:0]);
        c = pack(c[31], exponent_c, c[22:0]);
      end
      // Near cancellation
      2: begin
        a = pack(a[31], 64 + random_below(128), a[22:0]);
        b = pack(b[31], 64 + random_below(64), b[22:0]);
        product = fma32(a, b, 32'h00000000, negate_product, 1'b0);
        delta = random_below(9) - 4;
        c = product + 32'(delta);
        c[31] = ~product[31];
        negate_addend = 1'b0;
        if (random_bit()) begin
          c[31] = product[31];
          negate_addend = 1'b1;
        end
      end
      // Products near 2^-126
      3: begin
        exponent_a = 1 + random_below(126);
        exponent_b = 128 - exponent_a + random_below(5) - 2;
        a = pack(a[31], exponent_a, a[22:0]);
        b = pack(b[31], exponent_b, b[22:0]);
        if (random_bit()) begin
          c = 32'h00000000;
        end else begin
          c = pack(c[31], 1 + random_below(4), c[22:0]);
        end
      end
      // Products near the overflow threshold
      4: begin
        exponent_a = 128 + random_below(126);
        exponent_b = 254 - exponent_a + random_below(5);
        a = pack(a[31], exponent_a, a[22:0]);
        b = pack(b[31], exponent_b, b[22:0]);
        c = pack(c[31], 250 + random_below(5), c[22:0]);
      end
      // Special operands mixed with ordinary ones
      5: begin
        if (random_bit()) a = special_value();
        if (random_bit()) b = special_value();
        if (random_bit()) c = special_value();
      end
      // Short fractions, where ties are frequent
      6: begin
        exponent_a = 100 + random_below(50);
        exponent_b = 100 + random_below(50);
        exponent_c = exponent_a + exponent_b - 127 - random_below(30) + 4;
        a = pack(a[31], exponent_a, {a[22:12], 12'd0});
        b = pack(b[31], exponent_b, {b[22:11], 11'd0});
        c = pack(c[31], exponent_c, {c[22:20], 20'd0});
      end
      // Moderate exponents, full fractions
      7: begin
        a = pack(a[31], 96 + random_below(64), a[22:0]);
        b = pack(b[31], 96 + random_below(64), b[22:0]);
        c = pack(c[31], 64 + random_below(128), c[22:0]);
      end
      // Short fractions with a far smaller addend, so the sticky bit decides ties
      8: begin
        exponent_a = 100 + random_below(50);
        exponent_b = 100 + random_below(50);
        exponent_c = exponent_a + exponent_b - 127 - 25 - random_below(80);
        a = pack(a[31], exponent_a, {a[22:12], 12'd0});
        b = pack(b[31], exponent_b, {b[22:11], 11'd0});
        c = pack(c[31], exponent_c, c[22:0]);
      end
      // Raw bit patterns
      default: begin
      end
    endcase

    issue(a, b, c, negate_product, negate_addend);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int vectors = 100000;
  int seed = 1;

  initial begin
    void'($value$plusargs("vectors=%d", vectors));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h9E3779B97F4A7C15);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    directed_cases();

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

    $display("fma_tb: %0d issued, %0d checked, %0d errors", issued, checked, errors);
    if (errors == 0 && checked == issued && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("fma_tb: watchdog expired after %0d checked", checked);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
