// ----------------------------------------------------------------------------
// csr_tb.sv   Unit testbench of the register port and its crossing
// ----------------------------------------------------------------------------

module csr_tb;

  localparam logic [15:0] ID          = 16'h0000;
  localparam logic [15:0] LANE_ENABLE = 16'h0004;
  localparam logic [15:0] STATUS      = 16'h0008;
  localparam logic [15:0] ERROR       = 16'h000C;
  localparam logic [15:0] JOBS        = 16'h0010;
  localparam logic [15:0] STEPS_LO    = 16'h0014;
  localparam logic [15:0] STEPS_HI    = 16'h0018;
  localparam logic [15:0] CYCLES_LO   = 16'h001C;
  localparam logic [15:0] CYCLES_HI   = 16'h0020;

  localparam logic [31:0] ID_VALUE     = 32'h4D434531;
  localparam logic [31:0] STATUS_RESET = 32'h00010000;

  logic        core_clk;
  logic        reg_clk;
  logic        core_rst_pin;
  logic        reg_rst_pin;
  logic        core_reset_sync;
  logic        core_rst_q;
  logic        reg_rst_sync;

  logic        csr_req;
  logic        csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;

  logic        launch;
  logic        launch_write;
  logic [3:0]  launch_index;
  logic [7:0]  launch_wdata;
  logic        launch_ready;
  logic        access_done;
  logic        access_aborted;
  logic [31:0] access_read_data;
  logic        core_in_reset;
  logic        access_valid;
  logic        access_write;
  logic [3:0]  access_index;
  logic [7:0]  access_wdata;
  logic [31:0] access_rdata;

  logic [7:0]  lane_enable;
  logic        job_running;
  logic        job_active;
  logic        descriptor_held;
  logic [7:0]  lane_busy;
  logic [7:0]  lane_error;
  logic        framing_error;
  logic        result_formed;
  logic        result_rejected;
  logic        result_saturated;
  logic        result_martingale;
  logic        result_invalid;
  logic [31:0] result_quad;
  logic [31:0] result_exp;
  logic        result_sent;

  // Reset chains as the top builds them
  mce_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .in_async (core_rst_pin),
    .out_sync (core_reset_sync)
  );

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_reset_sync;
  end

  mce_sync u_reg_reset_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .in_async (reg_rst_pin),
    .out_sync (reg_rst_sync)
  );

  mce_csr u_csr (
    .reg_clk       (reg_clk),
    .rst_n         (reg_rst_sync),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr[15:2]),
    .csr_wdata     (csr_wdata[7:0]),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .launch        (launch),
    .launch_write  (launch_write),
    .launch_index  (launch_index),
    .launch_wdata  (launch_wdata),
    .ready         (launch_ready),
    .done          (access_done),
    .aborted       (access_aborted),
    .read_data     (access_read_data),
    .core_in_reset (core_in_reset)
  );

  mce_csr_cdc u_csr_cdc (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_sync),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_q),
    .launch        (launch),
    .launch_write  (launch_write),
    .launch_index  (launch_index),
    .launch_wdata  (launch_wdata),
    .ready         (launch_ready),
    .done          (access_done),
    .aborted       (access_aborted),
    .read_data     (access_read_data),
    .core_in_reset (core_in_reset),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_index  (access_index),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata)
  );

  mce_core_regs u_core_regs (
    .core_clk          (core_clk),
    .rst_n             (core_rst_q),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_index      (access_index),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .lane_enable       (lane_enable),
    .job_running       (job_running),
    .job_active        (job_active),
    .descriptor_held   (descriptor_held),
    .lane_busy         (lane_busy),
    .lane_error        (lane_error),
    .framing_error     (framing_error),
    .result_formed     (result_formed),
    .result_rejected   (result_rejected),
    .result_saturated  (result_saturated),
    .result_martingale (result_martingale),
    .result_invalid    (result_invalid),
    .result_quad       (result_quad),
    .result_exp        (result_exp),
    .result_sent       (result_sent)
  );

  // ==========================================================================
  // Clocks, watchdog and result
  // ==========================================================================

  // The register clock is a little off 10 ns, so its edges walk across the
  // core clock
  initial core_clk = 1'b0;
  always #0.625 core_clk = ~core_clk;

  initial begin
    reg_clk = 1'b0;
    #0.37;
    forever begin
      #5.013 reg_clk = ~reg_clk;
    end
  end

  int errors = 0;
  int checks = 0;

  initial begin
    #2000000;
    $display("csr_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("csr_tb: FAIL %s at %0t", what, $time);
      end
    end
  endtask

  task automatic core_step();
    @(posedge core_clk);
    #0.2;
  endtask

  task automatic reg_step();
    @(posedge reg_clk);
    #0.3;
  endtask

  // ==========================================================================
  // Host
  // ==========================================================================

  int   accesses = 0;
  int   longest = 0;
  logic request_at_edge = 1'b0;
  logic reset_at_edge = 1'b1;
  logic ack_before = 1'b0;

  // The domain is in reset from the first edge that sees the synchronized
  // reset low
  always @(posedge reg_clk) begin
    request_at_edge = csr_req;
    reset_at_edge   = !reg_rst_sync;
  end

  // csr_ack is a single-cycle pulse, and only answers a request
  always @(negedge reg_clk) begin
    if (reset_at_edge) begin
      check(!csr_ack, "csr_ack low in register reset");
    end else begin
      check(!(csr_ack && ack_before), "csr_ack lasts one cycle");
      check(!csr_ack || request_at_edge, "csr_ack only for a request");
    end
    ack_before = csr_ack;
  end

  // Coverage of the cases that the resets are for
  int aborted_accesses = 0;
  int cut_crossings = 0;

  always @(negedge reg_clk) begin
    if (access_done && access_aborted) begin
      aborted_accesses++;
    end
    if (!reg_rst_sync && u_csr_cdc.request_q) begin
      cut_crossings++;
    end
  end

  // Holds the request until csr_ack or 40 cycles, so a request that a
  // register reset swallowed is seen as such
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic acked, output int cycles);
    csr_req     = 1'b1;
    csr_write   = write;
    csr_addr    = addr;
    csr_wdata   = wdata;
    acked       = 1'b0;
    rdata       = 'x;
    cycles      = 0;
    while (!acked && cycles < 40) begin
      reg_step();
      cycles++;
      if (csr_ack) begin
        acked = 1'b1;
        rdata = csr_rdata;
      end
    end
    // Drop the request in the acknowledge cycle or one cycle later
    if ($urandom_range(0, 1) == 1) begin
      reg_step();
    end
    csr_req     = 1'b0;
    csr_write   = 1'($urandom);
    csr_addr    = 16'($urandom);
    csr_wdata   = $urandom;
    reg_step();
    accesses++;
  endtask

  task automatic timed_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    logic acked;
    int   cycles;
    access(write, addr, wdata, rdata, acked, cycles);
    if (cycles > longest) begin
      longest = cycles;
    end
    check(acked && cycles <= 32, $sformatf("access to %h answered in %0d cycles", addr, cycles));
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] rdata);
    timed_access(1'b0, addr, $urandom, rdata);
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    timed_access(1'b1, addr, wdata, rdata);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    read(addr, rdata);
    check(rdata === value, $sformatf("%s: read %h from %h, expected %h", what, rdata, addr, value));
  endtask

  // ==========================================================================
  // Engine events and the register model
  // ==========================================================================

  logic [7:0]  model_lanes = 8'hFF;
  logic [4:0]  model_error = 5'd0;
  logic [31:0] model_jobs = 32'd0;
  logic [63:0] model_steps = 64'd0;
  logic [63:0] model_cycles = 64'd0;

  task automatic quiet_core();
    framing_error     = 1'b0;
    result_formed     = 1'b0;
    result_rejected   = 1'b0;
    result_saturated  = 1'b0;
    result_martingale = 1'b0;
    result_invalid    = 1'b0;
    result_quad       = 32'd0;
    result_exp        = 32'd0;
    result_sent       = 1'b0;
    job_running       = 1'b0;
  endtask

  task automatic engine_job(input logic [3:0] flags, input logic [31:0] quad, input logic [31:0] exp,
                            input int run_cycles);
    core_step();
    job_running = 1'b1;
    repeat (run_cycles) core_step();
    job_running       = 1'b0;
    result_formed     = 1'b1;
    result_rejected   = flags[0];
    result_saturated  = flags[1];
    result_martingale = flags[2];
    result_invalid    = flags[3];
    result_quad       = quad;
    result_exp        = exp;
    core_step();
    quiet_core();
    repeat (3) core_step();
    result_sent = 1'b1;
    core_step();
    result_sent = 1'b0;
    repeat (4) core_step();
    model_jobs   = model_jobs + 32'd1;
    model_steps  = model_steps + 64'(quad) + 64'(exp);
    model_cycles = model_cycles + 64'(run_cycles);
    model_error  = model_error | {flags[1], flags[3], flags[2], flags[0], 1'b0};
  endtask

  task automatic framing_pulse();
    core_step();
    framing_error = 1'b1;
    core_step();
    framing_error = 1'b0;
    model_error[0] = 1'b1;
  endtask

  task automatic check_model(input string what);
    expect_read(LANE_ENABLE, {24'd0, model_lanes}, what);
    expect_read(ERROR, {27'd0, model_error}, what);
    expect_read(JOBS, model_jobs, what);
    expect_read(STEPS_LO, model_steps[31:0], what);
    expect_read(STEPS_HI, model_steps[63:32], what);
    expect_read(CYCLES_LO, model_cycles[31:0], what);
    expect_read(CYCLES_HI, model_cycles[63:32], what);
    check(lane_enable == model_lanes, $sformatf("%s: lane_enable output", what));
  endtask

  task automatic reset_model();
    model_lanes  = 8'hFF;
    model_error  = 5'd0;
    model_jobs   = 32'd0;
    model_steps  = 64'd0;
    model_cycles = 64'd0;
  endtask

  // Clearing write whose core-side cycle meets a raised flag
  logic raise_with_access = 1'b0;

  always @(posedge core_clk) begin
    #0.2;
    if (raise_with_access) begin
      framing_error = access_valid;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(input int core_cycles);
    core_step();
    core_rst_pin = 1'b0;
    repeat (core_cycles) core_step();
    core_rst_pin = 1'b1;
  endtask

  task automatic reg_reset(input int reg_cycles);
    reg_step();
    reg_rst_pin = 1'b0;
    repeat (reg_cycles) reg_step();
    reg_rst_pin = 1'b1;
  endtask

  // Poll STATUS until the register side sees the core out of reset
  task automatic wait_core_running();
    logic [31:0] rdata;
    int          polls;
    polls = 0;
    do begin
      read(STATUS, rdata);
      polls++;
    end while (rdata[16] && polls < 20);
    check(!rdata[16], "core leaves reset in the register view");
  endtask

  task automatic delayed_core_reset(input int delay, input int length);
    repeat (delay) core_step();
    core_reset(length);
  endtask

  task automatic delayed_reg_reset(input int delay, input int length);
    repeat (delay) reg_step();
    reg_reset(length);
  endtask

  // The first access straddles the start of the reset, and the rest fall inside it
  task automatic accesses_in_core_reset(input logic reading);
    logic [31:0] rdata;
    if (reading) begin
      read(JOBS, rdata);
      check(rdata == model_jobs || rdata == 32'd0, $sformatf("read across a core reset gives %h", rdata));
    end else begin
      write(LANE_ENABLE, {24'd0, 8'($urandom)});
    end
    expect_read(STATUS, STATUS_RESET, "STATUS in core reset");
    expect_read(ID, ID_VALUE, "ID in core reset");
    expect_read(JOBS, 32'd0, "JOBS in core reset");
    write(LANE_ENABLE, 32'h00000011);
  endtask

  // The reset takes effect three edges after the pin falls, so the request
  // may start before or after the pin
  task automatic write_across_reg_reset(input int delay, input logic [7:0] value);
    logic [31:0] rdata;
    logic        acked;
    int          cycles;
    repeat (delay) reg_step();
    access(1'b1, LANE_ENABLE, {24'd0, value}, rdata, acked, cycles);
  endtask

  task automatic engine_jobs(input int count);
    for (int round = 0; round < count; round++) begin
      engine_job(4'($urandom), $urandom, $urandom, $urandom_range(1, 30));
    end
  endtask

  task automatic random_reads(input int count);
    logic [31:0] rdata;
    for (int round = 0; round < count; round++) begin
      read(16'($urandom_range(0, 9) * 4), rdata);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin : tests
    logic [31:0] rdata;
    logic [31:0] old_lanes;
    logic [7:0]  value;
    logic        acked;
    int          delay;
    int          length;
    int          cycles;

    csr_req         = 1'b0;
    csr_write       = 1'b0;
    csr_addr        = '0;
    csr_wdata       = '0;
    lane_busy       = 8'd0;
    lane_error      = 8'd0;
    job_active      = 1'b0;
    descriptor_held = 1'b0;
    quiet_core();
    core_rst_pin = 1'b0;
    reg_rst_pin  = 1'b0;
    repeat (8) reg_step();
    core_rst_pin = 1'b1;
    reg_rst_pin  = 1'b1;
    repeat (4) reg_step();

    // Reset values, map and unmapped addresses
    expect_read(ID, ID_VALUE, "ID");
    expect_read(16'h0003, ID_VALUE, "ID with low address bits");
    expect_read(STATUS, 32'd0, "STATUS after reset");
    check_model("reset values");
    expect_read(16'h0024, 32'd0, "first unmapped address");
    expect_read(16'h0100, 32'd0, "unmapped address");
    expect_read(16'h8004, 32'd0, "LANE_ENABLE alias in the high bits");
    write(16'h0024, 32'hFFFFFFFF);
    write(16'h1004, 32'h00000000);
    write(ID, 32'h0);
    expect_read(ID, ID_VALUE, "ID after a write");
    check_model("writes to unmapped addresses");

    // Read and write, back to back
    write(LANE_ENABLE, 32'hFFFFFF5A);
    model_lanes = 8'h5A;
    expect_read(16'h0006, 32'h0000005A, "LANE_ENABLE with low address bits");
    for (int round = 0; round < 60; round++) begin
      value = 8'($urandom);
      write(LANE_ENABLE | 16'($urandom_range(0, 3)), {24'($urandom), value});
      model_lanes = value;
      expect_read(LANE_ENABLE, {24'd0, value}, "LANE_ENABLE back to back");
    end
    write(STATUS, 32'hFFFFFFFF);
    write(JOBS, 32'h12345678);

    // Status inputs
    for (int round = 0; round < 8; round++) begin
      lane_busy       = 8'($urandom);
      lane_error      = 8'($urandom);
      job_active      = 1'($urandom);
      descriptor_held = 1'($urandom);
      expect_read(STATUS, {lane_error, 8'd0, lane_busy, 6'd0, descriptor_held, job_active}, "STATUS");
    end
    lane_busy       = 8'd0;
    lane_error      = 8'd0;
    job_active      = 1'b0;
    descriptor_held = 1'b0;

    // Counters and flags
    engine_job(4'b0000, 32'hF0000000, 32'h30000000, 17);
    engine_job(4'b1010, 32'hFFFFFFFF, 32'hFFFFFFFF, 3);
    framing_pulse();
    engine_job(4'b0101, 32'd5, 32'd7, 40);
    check_model("counters and flags");

    // W1C, one bit at a time, then all
    write(ERROR, 32'h00000002);
    model_error[1] = 1'b0;
    check_model("clear one error bit");
    write(ERROR, 32'hFFFFFFE0);
    check_model("upper bits clear nothing");
    write(ERROR, 32'h0000001F);
    model_error = 5'd0;
    check_model("clear every error bit");

    // A flag raised in the cycle of its clearing write stays set
    framing_pulse();
    raise_with_access = 1'b1;
    write(ERROR, 32'h00000001);
    raise_with_access = 1'b0;
    framing_error     = 1'b0;
    check_model("flag raised with the clearing write");
    write(ERROR, 32'h00000001);
    model_error[0] = 1'b0;
    check_model("flag cleared afterwards");

    // Core reset alone, in the middle of reads and writes
    for (int round = 0; round < 24; round++) begin
      engine_job(4'($urandom), $urandom, $urandom, $urandom_range(1, 9));
      write(LANE_ENABLE, 32'($urandom_range(0, 255)));
      read(LANE_ENABLE, old_lanes);
      delay  = $urandom_range(0, 30);
      length = $urandom_range(300, 400);
      fork
        delayed_core_reset(delay, length);
        accesses_in_core_reset(round % 2 == 0);
      join
      reset_model();
      wait_core_running();
      check_model("after a core reset");
    end

    // An access in the first cycle after a core reset
    for (int round = 0; round < 8; round++) begin
      write(LANE_ENABLE, 32'h00000033);
      core_reset(48);
      repeat (round) core_step();
      read(LANE_ENABLE, rdata);
      check(rdata == 32'h000000FF || rdata == 32'd0, $sformatf("read just after a core reset gives %h", rdata));
      reset_model();
      wait_core_running();
      check_model("first access after a core reset");
    end

    // Register reset alone, in the middle of an access
    for (int round = 0; round < 24; round++) begin
      engine_job(4'($urandom), $urandom, $urandom, 5);
      value     = 8'($urandom);
      delay     = $urandom_range(0, 4);
      length    = $urandom_range(0, 6);
      old_lanes = {24'd0, model_lanes};
      fork
        delayed_reg_reset(delay, 8);
        write_across_reg_reset(length, value);
      join
      // The write took effect or not, and the next request is served normally
      read(LANE_ENABLE, rdata);
      check(rdata == old_lanes || rdata == {24'd0, value}, $sformatf("write across a register reset left %h", rdata));
      model_lanes = rdata[7:0];
      check_model("core side kept its registers through a register reset");
    end

    // An access in the first cycle after a register reset
    for (int round = 0; round < 6; round++) begin
      reg_step();
      reg_rst_pin = 1'b0;
      repeat (8) reg_step();
      reg_rst_pin = 1'b1;
      if (round >= 3) begin
        while (!reg_rst_sync) begin
          reg_step();
        end
      end
      repeat (round % 3) reg_step();
      expect_read(JOBS, model_jobs, "first access after a register reset");
      value = 8'($urandom);
      write(LANE_ENABLE, {24'd0, value});
      model_lanes = value;
      check_model("after a register reset");
    end

    // Both resets, ending in either order
    for (int round = 0; round < 8; round++) begin
      delay  = $urandom_range(8, 20);
      length = $urandom_range(80, 200);
      fork
        core_reset(length);
        reg_reset(delay);
      join
      reset_model();
      wait_core_running();
      check_model("after both resets");
    end

    // Back to back with the engine busy
    fork
      engine_jobs(40);
      random_reads(80);
    join
    repeat (4) reg_step();
    check_model("after reads during jobs");

    $display("csr_tb: %0d accesses, longest %0d cycles, %0d ended by a core reset, %0d cut by a register reset",
             accesses, longest, aborted_accesses, cut_crossings);
    $display("csr_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && accesses > 500 && aborted_accesses > 0 && cut_crossings > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
