// ----------------------------------------------------------------------------
// state_tb.sv   Unit testbench of the path state memory
// ----------------------------------------------------------------------------

module state_tb;

  logic        clk;
  logic        rst_n;
  logic        rd_valid;
  logic [9:0]  rd_path;
  logic        rd_accept;
  logic        rd_data_valid;
  logic [63:0] rd_data;
  logic        wr_valid;
  logic [9:0]  wr_path;
  logic [63:0] wr_data;

  mce_state u_state (
    .clk           (clk),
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
  // Clock, watchdog and result
  // ==========================================================================

  initial clk = 1'b0;
  always #1 clk = ~clk;

  int errors = 0;
  int checks = 0;

  initial begin
    #2000000;
    $display("state_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("state_tb: FAIL %s at %0t", what, $time);
      end
    end
  endtask

  // ==========================================================================
  // Scoreboard of the path words and of reads in flight
  // ==========================================================================

  logic [63:0] expected_word [1024];
  logic [63:0] read_expected [$];
  int          read_due      [$];
  int          cycle;

  function automatic logic [63:0] pattern(input int path, input int round);
    return {16'(path), 16'(round), 16'hA5C3 ^ 16'(path * 7), 16'(32'h5A5A ^ (round * 131))};
  endfunction

  // Samples the request ports ahead of the edge that takes them
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (rd_valid) begin
        check(rd_accept == !(wr_valid && wr_path[1:0] == rd_path[1:0]), "rd_accept rule");
      end else begin
        check(!rd_accept, "rd_accept without rd_valid");
      end
      if (rd_accept) begin
        read_expected.push_back(expected_word[rd_path]);
        read_due.push_back(cycle + 2);
      end
      if (wr_valid) begin
        expected_word[wr_path] = wr_data;
      end
      if (read_due.size() > 0 && read_due[0] == cycle) begin
        check(rd_data_valid, "rd_data_valid two cycles after the request");
        check(rd_data === read_expected[0], "rd_data of an accepted read");
        void'(read_due.pop_front());
        void'(read_expected.pop_front());
      end else begin
        check(!rd_data_valid, "rd_data_valid without a read");
      end
    end
  end

  task automatic idle_ports();
    rd_valid = 1'b0;
    rd_path  = '0;
    wr_valid = 1'b0;
    wr_path  = '0;
    wr_data  = '0;
  endtask

  task automatic step();
    @(posedge clk);
    #0.5;
  endtask

  // ==========================================================================
  // Directed and random traffic
  // ==========================================================================

  initial begin
    idle_ports();
    rst_n = 1'b0;
    cycle = 0;
    repeat (4) step();
    check(!$isunknown({rd_accept, rd_data_valid, rd_data}), "outputs known in reset");
    rst_n = 1'b1;
    step();

    // Bank mapping: write every path once, then look inside each macro
    for (int path = 0; path < 1024; path++) begin
      wr_valid = 1'b1;
      wr_path  = 10'(path);
      wr_data  = pattern(path, 0);
      step();
    end
    idle_ports();
    step();
    for (int path = 0; path < 1024; path++) begin
      logic [63:0] stored;
      case (path % 4)
        0:       stored = u_state.u_bank0.u_ram.memory[path / 4];
        1:       stored = u_state.u_bank1.u_ram.memory[path / 4];
        2:       stored = u_state.u_bank2.u_ram.memory[path / 4];
        default: stored = u_state.u_bank3.u_ram.memory[path / 4];
      endcase
      check(stored === pattern(path, 0), "bank i mod 4, word i div 4");
    end

    // Read back through the port, one request a cycle
    for (int path = 0; path < 1024; path++) begin
      rd_valid = 1'b1;
      rd_path  = 10'(1023 - path);
      step();
    end
    idle_ports();
    repeat (3) step();

    // Write and read of the same bank in one cycle: the write wins
    rd_valid = 1'b1;
    rd_path  = 10'd37;
    wr_valid = 1'b1;
    wr_path  = 10'd37;
    wr_data  = pattern(37, 1);
    #0.1;
    check(!rd_accept, "read refused against a write of the same word");
    step();
    wr_path = 10'd41;
    wr_data = pattern(41, 1);
    #0.1;
    check(!rd_accept, "read refused against a write of another word of the bank");
    step();
    wr_valid = 1'b0;
    #0.1;
    check(rd_accept, "read accepted once the bank is free");
    step();
    idle_ports();
    repeat (3) step();

    // Read and write of different banks in one cycle, with the latency
    rd_valid = 1'b1;
    rd_path  = 10'd100;
    wr_valid = 1'b1;
    wr_path  = 10'd101;
    wr_data  = pattern(101, 2);
    #0.1;
    check(rd_accept, "read accepted beside a write of another bank");
    step();
    idle_ports();
    check(!rd_data_valid, "no read data one cycle after the request");
    step();
    check(rd_data_valid, "read data two cycles after the request");
    check(rd_data === pattern(100, 0), "read data of path 100");
    step();
    check(!rd_data_valid, "read data valid for one cycle");
    rd_valid = 1'b1;
    rd_path  = 10'd101;
    step();
    idle_ports();
    repeat (3) step();

    // Random traffic, checked by the scoreboard
    for (int round = 0; round < 20000; round++) begin
      rd_valid = ($urandom_range(3) != 0);
      rd_path  = 10'($urandom_range(1023));
      wr_valid = ($urandom_range(2) == 0);
      wr_path  = 10'($urandom_range(1023));
      wr_data  = pattern(int'(wr_path), round + 3);
      step();
    end
    idle_ports();
    repeat (4) step();

    check(read_due.size() == 0, "every accepted read returned");
    $display("state_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
