// ----------------------------------------------------------------------------
// rng_icdf_tb.sv   Unit testbench of the generators and draw queue
// ----------------------------------------------------------------------------

module rng_icdf_tb;

  import mce_num_pkg::*;

  logic clk;
  logic rst_n;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  // Generator alone, stepped by the testbench
  logic         rng_seed_load;
  logic [191:0] rng_seed_words;
  logic         rng_advance;
  logic [31:0]  rng_k1;
  logic [31:0]  rng_k2;

  mce_rng u_rng (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .seed_load  (rng_seed_load),
    .seed_words (rng_seed_words),
    .advance    (rng_advance),
    .k1         (rng_k1),
    .k2         (rng_k2)
  );

  // Queue fed with chosen draws by the testbench
  logic        feed_flush;
  logic        feed_advance;
  logic [31:0] feed_k1;
  logic [31:0] feed_k2;
  logic        feed_valid;
  logic        feed_take;
  logic [31:0] feed_uu;
  logic [31:0] feed_omu;
  logic [31:0] feed_zv;
  logic [31:0] feed_zx;

  mce_icdf u_icdf (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .flush       (feed_flush),
    .rng_advance (feed_advance),
    .rng_k1      (feed_k1),
    .rng_k2      (feed_k2),
    .draw_valid  (feed_valid),
    .draw_take   (feed_take),
    .draw_uu     (feed_uu),
    .draw_omu    (feed_omu),
    .draw_zv     (feed_zv),
    .draw_zx     (feed_zx)
  );

  // Generator and queue together, as in the lane
  logic         chain_seed_load;
  logic [191:0] chain_seed_words;
  logic         chain_advance;
  logic [31:0]  chain_k1;
  logic [31:0]  chain_k2;
  logic         chain_valid;
  logic         chain_take;
  logic [31:0]  chain_uu;
  logic [31:0]  chain_omu;
  logic [31:0]  chain_zv;
  logic [31:0]  chain_zx;

  mce_rng u_chain_rng (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .seed_load  (chain_seed_load),
    .seed_words (chain_seed_words),
    .advance    (chain_advance),
    .k1         (chain_k1),
    .k2         (chain_k2)
  );

  mce_icdf u_chain_icdf (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .flush       (chain_seed_load),
    .rng_advance (chain_advance),
    .rng_k1      (chain_k1),
    .rng_k2      (chain_k2),
    .draw_valid  (chain_valid),
    .draw_take   (chain_take),
    .draw_uu     (chain_uu),
    .draw_omu    (chain_omu),
    .draw_zv     (chain_zv),
    .draw_zx     (chain_zx)
  );

  // ==========================================================================
  // Watchdog and checks
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  initial begin
    #20000000;
    $display("rng_icdf_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("rng_icdf_tb: FAIL %s at %0t", what, $time);
      end
    end
  endtask

  task automatic step();
    @(posedge clk);
    #0.5;
  endtask

  // ==========================================================================
  // Chosen draws for the fed queue
  // ==========================================================================

  // The queue advances the generator before its first conversion, so entry
  // n of the list is presented after the (n+1)-th advance.
  logic [31:0] list_k1 [$];
  logic [31:0] list_k2 [$];
  int          list_position;
  int          taken;
  logic        feed_random_take;

  // Draws past the end of the list are fillers that no check reads
  always @(posedge clk) begin
    if (!rst_n || feed_flush) begin
      list_position <= -1;
      feed_k1       <= 32'hDEADBEEF;
      feed_k2       <= 32'hBEEFDEAD;
    end else if (feed_advance) begin
      list_position <= list_position + 1;
      if (list_position + 1 < list_k1.size()) begin
        feed_k1 <= list_k1[list_position + 1];
        feed_k2 <= list_k2[list_position + 1];
      end else begin
        feed_k1 <= 32'hDEADBEEF;
        feed_k2 <= 32'hBEEFDEAD;
      end
    end
  end

  // Takes the head when valid, on every cycle or at random
  always @(posedge clk) begin
    #0.25;
    feed_take = feed_valid && rst_n && !feed_flush
             && (!feed_random_take || $urandom_range(2) == 0);
  end

  // Draws seen at the edge that takes them
  always @(posedge clk) begin
    if (rst_n && !feed_flush && feed_take && feed_valid) begin
      if (taken < list_k1.size()) begin
        check(feed_uu == uniform32(list_k1[taken]), $sformatf("uu of k1 %08h", list_k1[taken]));
        check(feed_omu == one_minus_uniform32(list_k1[taken]),
              $sformatf("omu of k1 %08h", list_k1[taken]));
        check(feed_zv == icdf32(list_k1[taken]), $sformatf("zv of k1 %08h", list_k1[taken]));
        check(feed_zx == icdf32(list_k2[taken]), $sformatf("zx of k2 %08h", list_k2[taken]));
        check(feed_uu < 32'h3F800000 && feed_uu > 32'h00000000, "0 < U < 1");
        check(feed_omu < 32'h3F800000 && feed_omu > 32'h00000000, "0 < 1-U < 1");
      end
      taken <= taken + 1;
    end
  end

  // Runs the list through the queue and waits until every entry is taken
  task automatic run_list(input logic random_take, input int limit);
    int wait_cycles;

    feed_random_take = random_take;
    taken            = 0;
    feed_flush       = 1'b1;
    step();
    feed_flush = 1'b0;
    wait_cycles = 0;
    while (taken < list_k1.size() && wait_cycles < limit) begin
      step();
      wait_cycles++;
    end
    check(taken >= list_k1.size(), "every listed draw taken");
  endtask

  task automatic add_pair(input logic [31:0] k1, input logic [31:0] k2);
    list_k1.push_back(k1);
    list_k2.push_back(k2);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [95:0] variance_state;
  logic [95:0] price_state;
  logic [31:0] boundary [$];

  initial begin
    rst_n            = 1'b0;
    rng_seed_load    = 1'b0;
    rng_seed_words   = '0;
    rng_advance      = 1'b0;
    feed_flush       = 1'b0;
    feed_random_take = 1'b0;
    chain_seed_load  = 1'b0;
    chain_seed_words = '0;
    chain_take       = 1'b0;
    list_position    = -1;
    taken            = 0;
    repeat (4) step();
    check(!$isunknown({feed_advance, feed_valid, chain_advance, chain_valid}), "controls known in reset");
    check(!$isunknown({rng_k1, rng_k2}), "draws known in reset");
    rst_n = 1'b1;
    step();

    // ------------------------------------------------------------------------
    // Generator: seed words, steps, hold and load priority
    // ------------------------------------------------------------------------

    for (int seed = 0; seed < 8; seed++) begin
      for (int word = 0; word < 6; word++) begin
        rng_seed_words[32 * word +: 32] = seed_word(64'(seed) * 64'h0123456789ABCDEF, 3'(seed), 1'(word / 3),
                                                    2'(word % 3));
      end
      variance_state = {rng_seed_words[31:0], rng_seed_words[63:32], rng_seed_words[95:64]};
      price_state    = {rng_seed_words[127:96], rng_seed_words[159:128], rng_seed_words[191:160]};
      rng_seed_load = 1'b1;
      rng_advance   = (seed % 2 == 1);
      step();
      rng_seed_load = 1'b0;
      check(rng_k1 == taus88_output(variance_state), "k1 after seed load, advance ignored");
      check(rng_k2 == taus88_output(price_state), "k2 after seed load, advance ignored");
      for (int draw_index = 0; draw_index < 2000; draw_index++) begin
        rng_advance = (draw_index % 5 != 4);
        step();
        if (rng_advance) begin
          variance_state = taus88_next(variance_state);
          price_state    = taus88_next(price_state);
        end
        check(rng_k1 == taus88_output(variance_state), "k1 follows taus88");
        check(rng_k2 == taus88_output(price_state), "k2 follows taus88");
      end
      rng_advance = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Conversion of chosen draws: ends, fold and table boundaries
    // ------------------------------------------------------------------------

    boundary = '{32'h00000000, 32'hFFFFFFFF, 32'h80000000, 32'h7FFFFFFF, 32'h000001FF,
                 32'h7FFFFE00, 32'h800001FF, 32'h7FFFFDFF, 32'h80000200, 32'h3FFFFFFF,
                 32'h40000000, 32'hBFFFFFFF, 32'hC0000000};
    // Each leading-one position of the folded bits, on both sides of the fold
    for (int position = 0; position < 22; position++) begin
      for (int delta = -1; delta <= 1; delta++) begin
        logic [22:0] bits;

        bits = 23'((1 << position) + delta);
        boundary.push_back({1'b0, bits[21:0], 9'h000});
        boundary.push_back({1'b0, bits[21:0], 9'h1FF});
        boundary.push_back({1'b1, ~bits[21:0], 9'h000});
        boundary.push_back({1'b1, ~bits[21:0], 9'h1FF});
      end
    end
    list_k1 = {};
    list_k2 = {};
    foreach (boundary[index]) begin
      add_pair(boundary[index], boundary[boundary.size() - 1 - index]);
    end
    run_list(1'b0, 10000);

    // End points of the uniform table, and the deepest clamped |Z| of 5.2947
    list_k1 = {};
    list_k2 = {};
    add_pair(32'h00000000, 32'h00000000);
    add_pair(32'hFFFFFFFF, 32'h00000000);
    feed_random_take = 1'b0;
    taken            = 0;
    feed_flush       = 1'b1;
    step();
    feed_flush = 1'b0;
    while (!feed_valid) begin
      step();
    end
    check(feed_uu == 32'h33800000 && feed_omu == 32'h3F7FFFFF, "U and 1-U of k = 0");
    check(feed_zv == 32'hC0A96E37 && feed_zx == 32'hC0A96E37, "Z of k = 0");
    while (taken < 1) begin
      step();
    end
    while (!feed_valid) begin
      step();
    end
    check(feed_uu == 32'h3F7FFFFF && feed_omu == 32'h33800000, "U and 1-U of k = all ones");
    check(feed_zv == 32'h40A96E37 && feed_zx == 32'hC0A96E37, "Z of k = all ones");
    while (taken < 2) begin
      step();
    end

    // Dense sweep over the whole range, stride 2^15, low bits varied
    list_k1 = {};
    list_k2 = {};
    for (int index = 0; index < 131072; index++) begin
      logic [31:0] k;

      k = {index[16:0], 15'(index * 40503)};
      add_pair(k, ~k ^ 32'(index * 2654435761));
    end
    run_list(1'b0, 400000);

    // ------------------------------------------------------------------------
    // Throughput with the head taken whenever it is valid
    // ------------------------------------------------------------------------

    begin
      int start_taken;
      int cycles;

      list_k1 = {};
      list_k2 = {};
      for (int index = 0; index < 2000; index++) begin
        add_pair($urandom, $urandom);
      end
      feed_random_take = 1'b0;
      taken            = 0;
      feed_flush       = 1'b1;
      step();
      feed_flush = 1'b0;
      repeat (20) step();
      start_taken = taken;
      cycles      = 600;
      repeat (cycles) step();
      $display("rng_icdf_tb: %0d draws in %0d cycles with the head always taken",
               taken - start_taken, cycles);
      check((taken - start_taken) * 6 >= cycles, "at least one draw every 6 cycles");
      while (taken < list_k1.size()) begin
        step();
      end
    end

    // Random takes, then a flush with the queue full and conversions in flight
    list_k1 = {};
    list_k2 = {};
    for (int index = 0; index < 5000; index++) begin
      add_pair($urandom, $urandom);
    end
    run_list(1'b1, 100000);
    feed_random_take = 1'b1;
    taken            = 0;
    feed_flush       = 1'b1;
    step();
    feed_flush = 1'b0;
    repeat (5) step();

    // Draws converted before this flush must not come out after it
    list_k1 = {};
    list_k2 = {};
    for (int index = 0; index < 50; index++) begin
      add_pair($urandom, $urandom);
    end
    feed_flush = 1'b1;
    step();
    feed_flush = 1'b0;
    taken      = 0;
    repeat (400) step();
    check(taken >= list_k1.size(), "every draw after a flush in flight");

    // ------------------------------------------------------------------------
    // Generator and queue together, with a new seed in mid-stream
    // ------------------------------------------------------------------------

    for (int job = 0; job < 3; job++) begin
      int drawn;

      for (int word = 0; word < 6; word++) begin
        chain_seed_words[32 * word +: 32] = seed_word(64'hFEEDFACE00000000 + 64'(job), 3'(job), 1'(word / 3),
                                                      2'(word % 3));
      end
      variance_state = {chain_seed_words[31:0], chain_seed_words[63:32], chain_seed_words[95:64]};
      price_state    = {chain_seed_words[127:96], chain_seed_words[159:128], chain_seed_words[191:160]};
      chain_seed_load = 1'b1;
      step();
      chain_seed_load = 1'b0;
      drawn = 0;
      while (drawn < 300 + 37 * job) begin
        chain_take = chain_valid && ($urandom_range(3) == 0);
        if (chain_take) begin
          variance_state = taus88_next(variance_state);
          price_state    = taus88_next(price_state);
          check(chain_uu == uniform32(taus88_output(variance_state)), "chained uu in generator order");
          check(chain_omu == one_minus_uniform32(taus88_output(variance_state)), "chained omu");
          check(chain_zv == icdf32(taus88_output(variance_state)), "chained zv");
          check(chain_zx == icdf32(taus88_output(price_state)), "chained zx");
          drawn++;
        end
        step();
      end
      chain_take = 1'b0;
    end

    $display("rng_icdf_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
