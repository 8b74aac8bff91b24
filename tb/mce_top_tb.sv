// ----------------------------------------------------------------------------
// mce_top_tb.sv   Engine testbench
// ----------------------------------------------------------------------------

module mce_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mce_tb_pkg::*;

  // ==========================================================================
  // Engine ports
  // ==========================================================================

  logic         core_clk     = 1'b0;
  logic         core_rst_n   = 1'b0;
  logic         reg_clk      = 1'b0;
  logic         reg_rst_n    = 1'b0;
  logic         job_valid    = 1'b0;
  logic [255:0] job_data     = '0;
  logic         job_ready;
  logic         result_valid;
  logic         result_last;
  logic [127:0] result_data;
  logic         result_ready = 1'b0;
  logic         csr_req      = 1'b0;
  logic         csr_write    = 1'b0;
  logic [15:0]  csr_addr     = '0;
  logic [31:0]  csr_wdata    = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en      = 1'b0;
  logic [16:0]  scan_in      = '0;
  logic [16:0]  scan_out;

  mce_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .job_valid    (job_valid),
    .job_data     (job_data),
    .job_ready    (job_ready),
    .result_valid (result_valid),
    .result_last  (result_last),
    .result_data  (result_data),
    .result_ready (result_ready),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run settings and clocks
  // ==========================================================================

  string   test_name    = "smoke";
  int      seed         = 1;
  realtime core_period  = 1.25;
  realtime reg_phase    = 0.0;
  realtime reg_low_time = 5.0;
  bit      clocks_ready = 1'b0;

  initial begin : core_clock
    wait (clocks_ready);
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // The reg_clk period is 10 ns plus a few picoseconds, so its edges slide
  // across every phase of core_clk during a run.
  initial begin : reg_clock
    wait (clocks_ready);
    #(reg_phase);
    forever begin
      reg_clk = 1'b1;
      #(5.0);
      reg_clk = 1'b0;
      #(reg_low_time);
    end
  end

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  // A domain counts as in reset once its pin has been sampled low at five
  // edges in a row: two synchronizer stages, the registered core reset and
  // one edge of margin.
  localparam int RESET_SETTLE = 4;

  longint core_cycle         = 0;
  int     core_low_run       = 0;
  int     reg_low_run        = 0;
  logic   [3:0] core_history = '0;
  logic   [3:0] reg_history  = '0;
  bit     core_reset_acted   = 1'b0;
  bit     reg_reset_acted    = 1'b0;
  longint core_release_cycle = 0;

  wire core_in_reset = !core_rst_n && (core_low_run >= RESET_SETTLE);
  wire reg_in_reset  = !reg_rst_n && (reg_low_run >= RESET_SETTLE);
  wire core_low_recent = !core_rst_n || (core_history != 4'hF);
  wire reg_low_recent  = !reg_rst_n || (reg_history != 4'hF);

  always @(posedge core_clk) begin
    core_cycle   <= core_cycle + 1;
    core_low_run <= core_rst_n ? 0 : core_low_run + 1;
    core_history <= {core_history[2:0], core_rst_n};
    if (core_in_reset) begin
      core_reset_acted   <= 1'b1;
      core_release_cycle <= core_cycle;
    end
  end

  always @(posedge reg_clk) begin
    reg_low_run <= reg_rst_n ? 0 : reg_low_run + 1;
    reg_history <= {reg_history[2:0], reg_rst_n};
    if (reg_in_reset) begin
      reg_reset_acted <= 1'b1;
    end
  end

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  logic         held_valid = 1'b0;
  logic         held_ready = 1'b0;
  logic         held_last  = 1'b0;
  logic [127:0] held_data  = '0;
  logic         ack_before = 1'b0;

  // Core stream outputs
  always @(posedge core_clk) begin
    if (core_reset_acted) begin
      assert (!$isunknown({job_ready, result_valid, result_last}))
        else report_error("X on job_ready, result_valid or result_last");
      if (result_valid) begin
        assert (!$isunknown(result_data)) else report_error("X on result_data of a valid beat");
      end
    end

    if (core_in_reset) begin
      assert (!job_ready) else report_error("job_ready high while the core is in reset");
      assert (!result_valid) else report_error("result_valid high while the core is in reset");
    end

    // A pending beat holds until it transfers, except across a core reset
    if (core_reset_acted && held_valid && !held_ready && !core_low_recent) begin
      assert (result_valid) else report_error("result_valid fell before the beat transferred");
      assert (result_data == held_data && result_last == held_last)
        else report_error("result beat changed before it transferred");
    end

    held_valid <= result_valid;
    held_ready <= result_ready;
    held_last  <= result_last;
    held_data  <= result_data;
  end

  // Register port outputs
  always @(posedge reg_clk) begin
    if (reg_reset_acted) begin
      assert (!$isunknown(csr_ack)) else report_error("X on csr_ack");
      if (csr_ack) begin
        assert (!$isunknown(csr_rdata)) else report_error("X on csr_rdata with csr_ack");
      end
    end
    if (reg_in_reset) begin
      assert (!csr_ack) else report_error("csr_ack high while the register side is in reset");
    end
    if (reg_reset_acted) begin
      assert (!(csr_ack && ack_before)) else report_error("csr_ack high for more than one cycle");
      if (!reg_low_recent) begin
        assert (!(csr_ack && !csr_req)) else report_error("csr_ack without a request");
      end
    end
    ack_before <= csr_ack;
  end

  // ==========================================================================
  // Job driver
  // ==========================================================================

  logic [255:0] beat_queue [$];
  int           gap_percent = 0;
  int           gap_longest = 1;
  int           gap_left    = 0;

  always @(posedge core_clk) begin
    if (job_valid && job_ready) begin
      void'(beat_queue.pop_front());
    end

    // The host gives up its beats while the engine is in reset
    if (core_in_reset) begin
      beat_queue.delete();
      job_valid <= 1'b0;
    end else if (job_valid && !job_ready) begin
      job_valid <= 1'b1;
    end else if (gap_left > 0) begin
      gap_left  <= gap_left - 1;
      job_valid <= 1'b0;
      job_data  <= {random64(), random64(), random64(), random64()};
    end else if (beat_queue.size() > 0) begin
      if (gap_percent > 0 && random_below(100) < gap_percent) begin
        gap_left  <= random_range(0, gap_longest - 1);
        job_valid <= 1'b0;
      end else begin
        job_valid <= 1'b1;
        job_data  <= beat_queue[0];
      end
    end else begin
      job_valid <= 1'b0;
    end
  end

  task automatic send_job(input descriptor_t beats);
    for (int b = 0; b < 4; b++) begin
      beat_queue.push_back(beats[b]);
    end
  endtask

  task automatic send_beat(input logic [255:0] beat);
    beat_queue.push_back(beat);
  endtask

  // ==========================================================================
  // Result consumer
  // ==========================================================================

  typedef enum int {READY_ALWAYS, READY_TOGGLE, READY_RANDOM, READY_ONCE, READY_STOP} ready_mode_t;

  ready_mode_t ready_mode    = READY_ALWAYS;
  int          stall_percent = 0;

  // Outputs mean nothing before the first reset has acted, for example in a
  // netlist that starts from random state
  always @(posedge core_clk) begin
    if (!core_reset_acted) begin
      result_ready <= 1'b0;
    end else case (ready_mode)
      READY_ALWAYS: result_ready <= 1'b1;
      READY_TOGGLE: result_ready <= !result_ready;
      READY_RANDOM: result_ready <= random_below(100) >= stall_percent;
      READY_ONCE: begin
        result_ready <= 1'b1;
        ready_mode   <= READY_STOP;
      end
      default:      result_ready <= 1'b0;
    endcase
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    descriptor_t beats;
    logic [7:0]  mask;
    result_t     expected;
    logic [7:0]  started;
    logic [7:0]  raised;
  } pending_job_t;

  pending_job_t pending [$];
  descriptor_t  assembling;
  int           expected_index = 0;
  bit           have_first     = 1'b0;
  logic [127:0] first_beat;

  // Engine state that the registers should show
  logic [7:0]   lane_enable_model = 8'hFF;
  logic [4:0]   error_model       = '0;
  logic [7:0]   lane_error_model  = '0;
  int           jobs_model        = 0;
  longint       steps_model       = 0;
  int           jobs_checked      = 0;
  int           results_total     = 0;
  result_t      results_by_tag [int];
  longint       result_cycles [$];

  function automatic result_t expect_job(input descriptor_t beats, input logic [7:0] mask);
    logic [15:0] flags;
    result_t     expected;
    expected = model_result(beats, mask);
    flags    = reject_flags(beats, mask);
    if (flags[FLAG_REJECTED] && expected != rejected_result(beats, flags)) begin
      report_error($sformatf("model and bench disagree on rejected job %04h", beats[0][15:0]));
    end
    return expected;
  endfunction

  function automatic void take_job_beat(input logic [255:0] beat);
    int index;
    pending_job_t job;
    index = int'(beat[255:254]);
    if (index == 0) begin
      if (expected_index != 0) begin
        error_model[ERROR_FRAMING] = 1'b1;
      end
      assembling[0]  = beat;
      expected_index = 1;
    end else if (index == expected_index) begin
      assembling[index] = beat;
      expected_index    = (index == 3) ? 0 : index + 1;
      if (index == 3) begin
        job.beats    = assembling;
        job.mask     = lane_enable_model;
        job.expected = expect_job(assembling, lane_enable_model);
        job.started  = started_lanes(assembling, lane_enable_model);
        job.raised   = error_lanes(assembling, lane_enable_model, job.expected);
        pending.push_back(job);
      end
    end else begin
      error_model[ERROR_FRAMING] = 1'b1;
      expected_index = 0;
    end
  endfunction

  function automatic void take_result(input result_t result);
    pending_job_t job;
    string        problem;
    logic [15:0]  flags;
    results_total++;
    if (pending.size() == 0) begin
      report_error($sformatf("result with no job outstanding: %s", describe_result(result)));
      return;
    end
    job = pending.pop_front();
    flags = result[0][47:32];
    if (!flags[FLAG_REJECTED]) begin
      problem = structure_problem(job.beats, result);
      if (problem != "") begin
        report_error($sformatf("job %04h: %s", job.beats[0][15:0], problem));
      end
      steps_model += longint'(job.beats[0][29:16]) * longint'(job.beats[0][47:32]);
    end
    if (result != job.expected) begin
      report_error($sformatf("job %04h mask %02h\n  got      %s\n  expected %s", job.beats[0][15:0],
                             job.mask, describe_result(result), describe_result(job.expected)));
    end else begin
      jobs_checked++;
    end
    jobs_model++;
    error_model[ERROR_REJECTED]   |= flags[FLAG_REJECTED];
    error_model[ERROR_MARTINGALE] |= flags[FLAG_MARTINGALE];
    error_model[ERROR_INVALID]    |= flags[FLAG_INVALID];
    error_model[ERROR_SATURATED]  |= flags[FLAG_SUM_SAT] | flags[FLAG_SQUARES_SAT];
    lane_error_model = (lane_error_model & ~job.started) | job.raised;
    results_by_tag[int'(result[0][15:0])] = result;
    result_cycles.push_back(core_cycle);
  endfunction

  always @(posedge core_clk) begin
    if (core_in_reset) begin
      pending.delete();
      have_first        = 1'b0;
      expected_index    = 0;
      error_model       = '0;
      lane_error_model  = '0;
      jobs_model        = 0;
      steps_model       = 0;
      lane_enable_model = 8'hFF;
    end else if (core_reset_acted) begin
      if (job_valid && job_ready) begin
        take_job_beat(job_data);
      end
      if (result_valid && result_ready) begin
        if (!result_last) begin
          if (have_first) begin
            report_error("two result beats without result_last");
          end
          first_beat = result_data;
          have_first = 1'b1;
        end else if (!have_first) begin
          report_error("result_last on a beat with no header before it");
        end else begin
          have_first = 1'b0;
          take_result({result_data, first_beat});
        end
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  localparam int ACCESS_LIMIT = 32;

  int access_cycles_max = 0;

  // One process drives the port, so that the access sequence is compiled once
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] write_data;
    bit          give_up_in_reset;
  } csr_request_t;

  csr_request_t csr_requests [$];
  logic [31:0]  csr_read_data;
  bit           csr_acked;
  int           csr_issued = 0;
  int           csr_served = 0;

  // Starts just after a reg_clk edge, and keeps csr_req low for exactly one
  // cycle after each acknowledge. Inputs change 1 ns after the edge, because
  // under Verilator a process resumed at an edge can update a signal before
  // the design samples it at that same edge.
  initial begin : csr_port
    csr_request_t request;
    int cycles;
    forever begin
      wait (csr_requests.size() > 0);
      request       = csr_requests.pop_front();
      csr_acked     = 1'b0;
      csr_read_data = '0;
      cycles        = 0;
      #(1.0);
      csr_req   = 1'b1;
      csr_write = request.write;
      csr_addr  = request.address;
      csr_wdata = request.write_data;
      forever begin
        @(posedge reg_clk);
        cycles++;
        if (csr_ack) begin
          csr_read_data = csr_rdata;
          csr_acked     = 1'b1;
          break;
        end
        if (!reg_rst_n && request.give_up_in_reset) begin
          break;
        end
        if (cycles > ACCESS_LIMIT + 8) begin
          break;
        end
      end
      if (!reg_low_recent && cycles > ACCESS_LIMIT) begin
        report_error($sformatf("access to %04h took %0d reg_clk cycles", request.address, cycles));
      end
      if (csr_acked && cycles > access_cycles_max) begin
        access_cycles_max = cycles;
      end
      #(1.0);
      csr_req   = 1'b0;
      csr_write = 1'(random32());
      csr_addr  = 16'(random32());
      csr_wdata = random32();
      @(posedge reg_clk);
      csr_served++;
    end
  end

  task automatic csr_access(input bit write, input logic [15:0] address,
                            input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit acked,
                            input bit give_up_in_reset = 1'b1);
    csr_request_t request;
    int ticket;
    request.write            = write;
    request.address          = address;
    request.write_data       = write_data;
    request.give_up_in_reset = give_up_in_reset;
    csr_issued++;
    ticket = csr_issued;
    csr_requests.push_back(request);
    wait (csr_served >= ticket);
    read_data = csr_read_data;
    acked     = csr_acked;
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] value);
    bit acked;
    csr_access(1'b0, address, random32(), value, acked);
    if (!acked) begin
      report_error($sformatf("read of %04h got no acknowledge", address));
    end
  endtask

  task automatic csr_write_reg(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit acked;
    bit core_quiet;
    core_quiet = core_rst_n;
    csr_access(1'b1, address, value, unused, acked);
    if (!acked) begin
      report_error($sformatf("write of %04h got no acknowledge", address));
    end
    if (address[15:2] == ADDR_LANE_ENABLE[15:2] && core_quiet && !core_low_recent) begin
      lane_enable_model = value[7:0];
    end
    if (address[15:2] == ADDR_ERROR[15:2] && core_quiet && !core_low_recent) begin
      error_model &= ~value[4:0];
    end
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    csr_read(address, value);
    if (value !== expected) begin
      report_error($sformatf("%s: read %04h gave %08h, expected %08h", what, address,
                             value, expected));
    end
  endtask

  task automatic read_counter(input logic [15:0] low_address, output longint value);
    logic [31:0] high_first;
    logic [31:0] low;
    logic [31:0] high_second;
    csr_read(low_address + 16'd4, high_first);
    csr_read(low_address, low);
    csr_read(low_address + 16'd4, high_second);
    if (high_first != high_second) begin
      csr_read(low_address, low);
    end
    value = {high_second, low};
  endtask

  task automatic set_lane_enable(input logic [7:0] mask);
    wait_idle(200000);
    @(posedge reg_clk);
    csr_write_reg(ADDR_LANE_ENABLE, {24'd0, mask});
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  // Waits until every queued beat has gone and every result has come back
  task automatic wait_idle(input int limit);
    int cycles;
    cycles = 0;
    while ((beat_queue.size() > 0 || job_valid || pending.size() > 0 || have_first)
           && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= limit) begin
      report_error($sformatf("engine not idle after %0d cycles: %0d beats queued, %0d results due",
                             limit, beat_queue.size(), pending.size()));
    end
    wait_core(4);
  endtask

  // Reset pins move between clock edges, as an asynchronous source would
  task automatic async_delay();
    #(core_period * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
  endtask

  task automatic assert_core_reset();
    async_delay();
    core_rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    async_delay();
    core_rst_n = 1'b1;
  endtask

  task automatic assert_reg_reset();
    async_delay();
    reg_rst_n = 1'b0;
  endtask

  task automatic release_reg_reset();
    async_delay();
    reg_rst_n = 1'b1;
  endtask

  // Minimum core reset of Interface section 4.1: 40 core_clk edges and at
  // least 4 reg_clk edges see the pin low.
  task automatic hold_core_reset(input int core_edges);
    fork
      repeat (core_edges) @(posedge core_clk);
      begin
        repeat (4) @(posedge reg_clk);
      end
    join
  endtask

  task automatic pulse_core_reset(input int core_edges);
    assert_core_reset();
    hold_core_reset(core_edges);
    release_core_reset();
  endtask

  task automatic pulse_reg_reset(input int reg_edges);
    assert_reg_reset();
    wait_reg(reg_edges);
    release_reg_reset();
  endtask

  task automatic initial_reset();
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    wait_core(48);
    wait_reg(8);
    release_reg_reset();
    release_core_reset();
    wait_core(8);
    @(posedge reg_clk);
  endtask

  task automatic run_job(input job_spec_t spec);
    send_job(build_descriptor(spec));
  endtask

  function automatic result_t result_of(input int tag);
    if (!results_by_tag.exists(tag)) begin
      report_error($sformatf("no result for job %04h", tag));
      return '0;
    end
    return results_by_tag[tag];
  endfunction

  function automatic void expect_flags(input int tag, input logic [15:0] set_bits,
                                       input logic [15:0] clear_bits, input string what);
    result_t result;
    logic [15:0] flags;
    result = result_of(tag);
    flags  = result[0][47:32];
    if ((flags & set_bits) != set_bits || (flags & clear_bits) != 16'd0) begin
      report_error($sformatf("%s: flags %04h, want %04h set and %04h clear", what, flags,
                             set_bits, clear_bits));
    end
  endfunction

  // Registers at rest, against the bench's own account of the engine
  task automatic check_registers_idle(input string what);
    logic [31:0] low;
    logic [31:0] high;
    longint      cycles;
    csr_expect(ADDR_LANE_ENABLE, {24'd0, lane_enable_model}, what);
    csr_expect(ADDR_STATUS, {lane_error_model, 24'd0}, what);
    csr_expect(ADDR_ERROR, {27'd0, error_model}, what);
    csr_expect(ADDR_JOBS, 32'(jobs_model), what);
    csr_expect(ADDR_STEPS_LO, steps_model[31:0], what);
    csr_expect(ADDR_STEPS_HI, steps_model[63:32], what);

    // The counters stand still while the engine is idle
    csr_read(ADDR_CYCLES_LO, low);
    csr_read(ADDR_CYCLES_HI, high);
    cycles = {high, low};
    if (cycles > core_cycle - core_release_cycle || (steps_model > 0 && cycles == 0)) begin
      report_error($sformatf("%s: CYCLES %0d with %0d cycles since reset", what, cycles,
                             core_cycle - core_release_cycle));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int next_tag = 1;

  function automatic logic [15:0] new_tag();
    next_tag++;
    return 16'(next_tag - 1);
  endfunction

  function automatic job_spec_t small_job(input int paths_low, input int paths_high,
                                          input int steps_high);
    job_spec_t spec;
    spec      = standard_job(new_tag(), random_range(paths_low, paths_high),
                             random_range(1, steps_high));
    spec.kind = random_below(2);
    return spec;
  endfunction

  // Header field changes that reject a job, applied to a valid descriptor
  function automatic descriptor_t with_header(input descriptor_t beats, input int paths,
                                              input int steps, input int kind);
    descriptor_t changed;
    changed = beats;
    if (paths >= 0) changed[0][29:16] = 14'(paths);
    if (steps >= 0) changed[0][47:32] = 16'(steps);
    if (kind >= 0) changed[0][115:112] = 4'(kind);
    return changed;
  endfunction

  function automatic descriptor_t with_v0(input descriptor_t beats, input logic [31:0] v0);
    descriptor_t changed;
    changed = beats;
    changed[0][223:192] = v0;
    return changed;
  endfunction

  function automatic logic [255:0] stray_beat(input int index);
    return {2'(index), 62'(random64()), random64(), random64(), random64()};
  endfunction

  // --------------------------------------------------------------------------
  // Register map, handshake and counters
  // --------------------------------------------------------------------------

  task automatic test_registers();
    job_spec_t   spec;
    logic [31:0] value;
    logic [7:0]  mask;
    bit          running_seen;
    bit          held_seen;
    bit          busy_seen;
    int          polls;

    check_registers_idle("after reset");
    csr_expect(16'h0024, 32'd0, "unmapped address");
    csr_expect(16'h0100, 32'd0, "unmapped address");
    csr_expect(16'hFFFC, 32'd0, "unmapped address");

    // Byte offset bits are ignored
    csr_expect(16'h0003, ID_VALUE, "ID at byte offset 3");
    csr_expect(16'h0006, 32'h000000FF, "LANE_ENABLE at byte offset 2");

    // Writes to read-only and unmapped addresses
    csr_write_reg(ADDR_ID, 32'h0);
    csr_write_reg(ADDR_STATUS, 32'hFFFFFFFF);
    csr_write_reg(ADDR_JOBS, 32'hFFFFFFFF);
    csr_write_reg(ADDR_STEPS_LO, 32'hFFFFFFFF);
    csr_write_reg(ADDR_CYCLES_HI, 32'hFFFFFFFF);
    csr_write_reg(16'h0040, 32'hFFFFFFFF);
    csr_write_reg(ADDR_ERROR, 32'hFFFFFFFF);
    check_registers_idle("after writes to read-only registers");
    csr_expect(16'h0040, 32'd0, "unmapped address after a write");

    // Back-to-back accesses, one idle cycle apart
    for (int i = 0; i < 6; i++) begin
      mask = 8'(random32());
      csr_write_reg((i % 2 == 1) ? 16'h0005 : ADDR_LANE_ENABLE, {24'd0, mask});
      csr_expect(ADDR_LANE_ENABLE, {24'd0, mask}, "LANE_ENABLE read back");
      csr_expect(ADDR_ID, ID_VALUE, "ID between accesses");
    end

    // Jobs under a mask, then the counters
    set_lane_enable(8'h5A);
    run_job(standard_job(new_tag(), 5, 2));
    run_job(standard_job(new_tag(), 20, 3));
    run_job(standard_job(new_tag(), 37, 1));
    wait_idle(20000);
    check_registers_idle("after three jobs");

    // STATUS while one job runs and the next is held
    set_lane_enable(8'h0F);
    run_job(standard_job(new_tag(), 40, 6));
    run_job(standard_job(new_tag(), 8, 1));
    running_seen = 1'b0;
    held_seen    = 1'b0;
    busy_seen    = 1'b0;
    polls        = 0;
    while ((pending.size() > 0 || beat_queue.size() > 0) && polls < 400) begin
      csr_read(ADDR_STATUS, value);
      polls++;
      if (value[31:17] != 0 || value[16] || value[7:2] != 0 || (value[15:8] & ~8'h0F) != 0) begin
        report_error($sformatf("STATUS %08h with lanes 0F enabled", value));
      end
      running_seen |= value[0];
      held_seen    |= value[1];
      busy_seen    |= value[15:8] != 0;
    end
    if (!running_seen || !held_seen || !busy_seen) begin
      report_error($sformatf("STATUS never showed running %0d, held %0d, busy lanes %0d",
                             running_seen, held_seen, busy_seen));
    end
    wait_idle(20000);
    csr_expect(ADDR_STATUS, 32'd0, "STATUS after the jobs");

    // A mask written while a job runs applies from the next job
    set_lane_enable(8'hFF);
    run_job(standard_job(new_tag(), 64, 4));
    do begin
      csr_read(ADDR_STATUS, value);
    end while (!value[0] && pending.size() > 0);
    csr_write_reg(ADDR_LANE_ENABLE, 32'h00000003);
    run_job(standard_job(new_tag(), 9, 2));
    wait_idle(20000);

    // ERROR bits and write-one-to-clear
    send_job(with_header(build_descriptor(standard_job(new_tag(), 4, 1)), -1, -1, 5));
    send_beat(stray_beat(2));
    run_job(standard_job(new_tag(), 4, 1));
    wait_idle(20000);
    if (error_model[ERROR_FRAMING] !== 1'b1 || error_model[ERROR_REJECTED] !== 1'b1) begin
      report_error("framing and reject errors were not provoked");
    end
    csr_expect(ADDR_ERROR, {27'd0, error_model}, "ERROR with framing and reject");
    csr_write_reg(ADDR_ERROR, 32'h00000000);
    csr_expect(ADDR_ERROR, {27'd0, error_model}, "ERROR after writing zero");
    csr_write_reg(ADDR_ERROR, 32'h00000001);
    csr_expect(ADDR_ERROR, {27'd0, error_model}, "ERROR after clearing bit 0");
    csr_write_reg(ADDR_ERROR, 32'hFFFFFFFF);
    csr_expect(ADDR_ERROR, 32'd0, "ERROR after clearing every bit");
    check_registers_idle("end of register test");
  endtask

  // --------------------------------------------------------------------------
  // Descriptor checks and framing
  // --------------------------------------------------------------------------

  task automatic test_rejects();
    job_spec_t   spec;
    descriptor_t base;
    descriptor_t clean;
    descriptor_t dirty;
    int          tag;
    result_t     result;

    // Each reject reason with all lanes enabled. The base job takes the
    // exponential branch, so the 7,168-path job below carries every lane's
    // exponential count past 512.
    spec       = standard_job(16'h0000, 16, 2);
    spec.xi    = 1.5;
    spec.theta = 0.01;
    spec.v0    = 0.01;
    base = build_descriptor(spec);
    for (int i = 0; i < 8; i++) begin
      base[0][15:0] = new_tag();
      case (i)
        0: send_job(with_header(base, 0, -1, -1));
        1: send_job(with_header(base, 8193, -1, -1));
        2: send_job(with_header(base, 16383, -1, -1));
        3: send_job(with_header(base, -1, 0, -1));
        4: send_job(with_header(base, -1, -1, 2));
        5: send_job(with_header(base, -1, -1, 15));
        6: send_job(with_header(base, 0, 0, 7));
        default: send_job(base);
      endcase
    end
    wait_idle(20000);
    tag = base[0][15:0];
    expect_flags(tag - 7, 16'h0003, 16'hFFFC, "paths 0");
    expect_flags(tag - 6, 16'h0003, 16'hFFFC, "paths 8193");
    expect_flags(tag - 5, 16'h0003, 16'hFFFC, "paths 16383");
    expect_flags(tag - 4, 16'h0005, 16'hFFFA, "steps 0");
    expect_flags(tag - 3, 16'h0009, 16'hFFF6, "kind 2");
    expect_flags(tag - 2, 16'h0009, 16'hFFF6, "kind 15");
    expect_flags(tag - 1, 16'h000F, 16'hFFF0, "paths, steps and kind");
    expect_flags(tag, 16'h0000, 16'h001F, "valid job after rejects");

    // Seven lanes: 7,168 paths run and 7,169 are rejected
    set_lane_enable(8'h7F);
    tag = new_tag();
    base[0][15:0] = tag;
    send_job(with_header(base, 7169, 1, -1));
    base[0][15:0] = new_tag();
    send_job(with_header(base, 7168, 1, -1));
    wait_idle(100000);
    expect_flags(tag, 16'h0003, 16'hFFFC, "7,169 paths on seven lanes");
    expect_flags(tag + 1, 16'h0000, 16'h001F, "7,168 paths on seven lanes");
    result = result_of(tag + 1);
    if (result[0][127:96] < 7000) begin
      report_error($sformatf("7,168-path job is not mostly exponential: %s", describe_result(result)));
    end

    // No lane enabled rejects every job
    set_lane_enable(8'h00);
    tag = new_tag();
    base[0][15:0] = tag;
    send_job(with_header(base, 1, 1, -1));
    base[0][15:0] = new_tag();
    send_job(with_header(base, 0, 0, 3));
    wait_idle(20000);
    expect_flags(tag, 16'h0013, 16'hFFEC, "mask 0");
    expect_flags(tag + 1, 16'h001F, 16'hFFE0, "mask 0 with every field wrong");
    csr_expect(ADDR_ERROR, {27'd0, error_model}, "ERROR after rejects");
    if (!error_model[ERROR_REJECTED] || error_model[ERROR_FRAMING]) begin
      report_error("rejects should raise the reject error alone");
    end
    csr_write_reg(ADDR_ERROR, 32'h0000001F);

    // Framing: a stray beat, a partial descriptor, a skipped and a repeated index
    set_lane_enable(8'hFF);
    send_beat(stray_beat(2));
    run_job(small_job(1, 12, 2));
    wait_idle(20000);
    csr_expect(ADDR_ERROR, {27'd0, error_model}, "ERROR after a stray beat");
    if (!error_model[ERROR_FRAMING]) begin
      report_error("a stray beat should raise the framing error");
    end
    csr_write_reg(ADDR_ERROR, 32'h0000001F);
    csr_expect(ADDR_ERROR, 32'h00000000, "ERROR cleared");

    clean = build_descriptor(small_job(1, 12, 2));
    send_beat(clean[0]);
    send_beat(clean[1]);
    run_job(small_job(1, 12, 2));
    send_beat(clean[0]);
    send_beat(clean[1]);
    send_beat(clean[3]);
    run_job(small_job(1, 12, 2));
    send_beat(clean[0]);
    send_beat(clean[1]);
    send_beat(clean[1]);
    send_beat(clean[2]);
    send_beat(clean[3]);
    run_job(small_job(1, 12, 2));
    send_beat(stray_beat(1));
    send_beat(stray_beat(3));
    send_job(clean);
    wait_idle(20000);
    if (!results_by_tag.exists(int'(clean[0][15:0]))) begin
      report_error("descriptor after stray beats was not taken");
    end
    csr_expect(ADDR_ERROR, {27'd0, error_model}, "ERROR after framing faults");

    // Reserved bits are ignored
    clean = build_descriptor(small_job(8, 30, 3));
    dirty = clean;
    dirty[0][31:30]   = 2'b11;
    dirty[0][127:116] = 12'hABC;
    dirty[0][253:224] = 30'h2AAAAAAA;
    for (int b = 1; b < 4; b++) begin
      dirty[b][253:224] = 30'(random32());
    end
    dirty[2][223:192] = random32();
    dirty[3][255:224] = {2'd3, 30'(random32())};
    for (int w = 2; w < 7; w++) begin
      dirty[3][32*w +: 32] = random32();
    end
    send_job(dirty);
    wait_idle(20000);
    result = result_of(int'(clean[0][15:0]));
    if (result != model_result(clean, 8'hFF)) begin
      report_error("reserved descriptor bits changed the result");
    end
    check_registers_idle("end of reject test");
  endtask

  // --------------------------------------------------------------------------
  // QE branches, flags and numerically hard jobs
  // --------------------------------------------------------------------------

  task automatic test_branches();
    job_spec_t spec;
    result_t   result;
    int        tag_sixteen;
    int        tag_xi_zero;
    int        tag_twenty;
    int        tag_twenty_exponential;
    int        tag_saturate;
    int        tag_theta_zero;
    int        tag_invalid;
    int        tag_exponential;
    int        tag_flushed;
    int        tag_lane_squares;
    int        tag_infinite;
    int        tag_still;
    int        tag_wide;

    // Sixteen steps, both branches
    spec = standard_job(new_tag(), 32, 16);
    tag_sixteen = spec.tag;
    run_job(spec);

    spec = standard_job(new_tag(), 40, 4);
    spec.kind = 1;
    run_job(spec);

    // xi = 0 takes the degenerate branch on every step
    spec = standard_job(new_tag(), 24, 4);
    spec.xi = 0.0;
    tag_xi_zero = spec.tag;
    run_job(spec);

    // Twenty years in one step: the martingale correction is undefined
    spec = standard_job(new_tag(), 16, 1);
    spec.kappa = 2.0;
    spec.theta = 0.2;
    spec.xi    = 1.0;
    spec.rho   = 0.5;
    spec.v0    = 0.2;
    spec.dt    = 20.0;
    tag_twenty = spec.tag;
    run_job(spec);

    // The same with xi = 1.5 and theta = 0.04 takes branch E, and beta stays
    // below A, so every step runs the uncorrected exponential drift. With
    // sixteen paths a lane and two steps, a slot that retires is refilled
    // at once by a step that reads its state from the bank.
    spec = standard_job(new_tag(), 128, 2);
    spec.theta = 0.04;
    spec.xi    = 1.5;
    spec.rho   = 0.5;
    spec.v0    = 0.04;
    spec.dt    = 20.0;
    tag_twenty_exponential = spec.tag;
    run_job(spec);

    // Payoffs near 2^31.7: the sum overflows and each square saturates
    spec = standard_job(new_tag(), 16, 1);
    spec.normalize = 1'b0;
    spec.spot      = $exp(22.0);
    spec.strike    = 1.0;
    spec.theta     = 0.0001;
    spec.v0        = 0.0001;
    spec.xi        = 0.01;
    spec.dt        = 0.01;
    tag_saturate = spec.tag;
    run_job(spec);

    // theta = 0 drives the variance to zero
    spec = standard_job(new_tag(), 16, 8);
    spec.kappa = 1.0;
    spec.theta = 0.0;
    spec.xi    = 1.0;
    spec.rho   = 0.0;
    spec.v0    = 0.01;
    spec.dt    = 0.25;
    tag_theta_zero = spec.tag;
    run_job(spec);

    // v0 = 1e-20 with theta = 0: m2 flushes to zero while s2h stays
    // positive, so t is zero and only the zero test of m2 takes branch D
    spec = standard_job(new_tag(), 16, 1);
    spec.theta = 0.0;
    spec.v0    = 1.0e-20;
    tag_flushed = spec.tag;
    run_job(spec);

    // rho = -0.02 keeps d within 2^-7 of 1, on the logarithm's series path.
    // Under seed 5279 one LOG(d) rounds on the last bit of the series'
    // square term, which few inputs do.
    spec = standard_job(new_tag(), 8, 2);
    spec.rho  = -0.02;
    spec.seed = 64'd5279;
    run_job(spec);

    // Under seed 0x2131 lane 0's first price draw folds to 8, in the deep
    // group of the inverse-normal table
    spec = standard_job(new_tag(), 8, 1);
    spec.seed = 64'h2131;
    run_job(spec);

    // y0 = 100: EXP overflows and every path is invalid
    spec = standard_job(new_tag(), 8, 1);
    spec.normalize = 1'b0;
    spec.spot      = $exp(100.0);
    spec.strike    = 1.0;
    tag_invalid = spec.tag;
    run_job(spec);

    // Mostly the exponential branch
    spec = standard_job(new_tag(), 16, 8);
    spec.xi    = 1.5;
    spec.theta = 0.01;
    spec.v0    = 0.01;
    tag_exponential = spec.tag;
    run_job(spec);

    // kappa = 0 uses the host's limit
    spec = standard_job(new_tag(), 16, 4);
    spec.kappa = 0.0;
    spec.xi    = 0.3;
    spec.rho   = -0.5;
    run_job(spec);

    // Special operands of the units. v0 = +inf gives RCP(inf), SQRT(inf)
    // and a NaN log-price into EXP, so every path is invalid.
    spec = standard_job(new_tag(), 8, 1);
    tag_infinite = spec.tag;
    send_job(with_v0(build_descriptor(spec), 32'h7F800000));

    // v0 = 1e30: m2 overflows the FMA, and yn near -1e29 takes EXP's
    // large-argument path to zero
    spec = standard_job(new_tag(), 8, 1);
    spec.v0 = 1.0e30;
    run_job(spec);

    // v0 < 0: a zero-variance E step leaves g2 negative, and SQRT gives NaN
    spec = standard_job(new_tag(), 16, 1);
    spec.v0 = -0.04;
    run_job(spec);

    // v0 = 0, theta = 0, at the money: yn is exactly +0 and EXP gives 1
    spec = standard_job(new_tag(), 8, 1);
    spec.theta = 0.0;
    spec.v0    = 0.0;
    tag_still = spec.tag;
    run_job(spec);

    // y0 = 200 overflows EXP on the large-argument path, y0 = -100
    // underflows it on the table path
    spec = standard_job(new_tag(), 8, 1);
    spec.normalize = 1'b0;
    spec.spot      = $exp(200.0);
    spec.strike    = 1.0;
    run_job(spec);
    spec = standard_job(new_tag(), 8, 1);
    spec.normalize = 1'b0;
    spec.spot      = $exp(-100.0);
    spec.strike    = 1.0;
    run_job(spec);

    // xi = 1e12 and v0 = 1e17: s2h overflows while m2 stays finite, so t is
    // +0, branch E runs with p = 1 and takes LOG(0)
    spec = standard_job(new_tag(), 8, 1);
    spec.xi = 1.0e12;
    spec.v0 = 1.0e17;
    tag_wide = spec.tag;
    run_job(spec);

    // Fewer paths than lanes, and a sparse mask
    run_job(standard_job(new_tag(), 3, 5));
    wait_idle(60000);
    set_lane_enable(8'h81);
    run_job(standard_job(new_tag(), 13, 3));
    wait_idle(20000);

    // Lane 5 alone, two payoffs near 60,000: each square converts without
    // overflow and their sum overflows inside the lane. With one lane the
    // top adds nothing, so only the lane's own flag reaches the result.
    set_lane_enable(8'h20);
    spec = standard_job(new_tag(), 2, 1);
    spec.normalize = 1'b0;
    spec.spot      = 60000.0;
    spec.strike    = 1.0;
    spec.theta     = 0.0001;
    spec.v0        = 0.0001;
    spec.xi        = 0.01;
    spec.dt        = 0.01;
    tag_lane_squares = spec.tag;
    run_job(spec);
    wait_idle(20000);

    result = result_of(tag_sixteen);
    if (result[0][95:64] == 0 || result[0][127:96] == 0) begin
      report_error($sformatf("16-step job did not take both branches: %s", describe_result(result)));
    end
    result = result_of(tag_exponential);
    if (result[0][127:96] <= result[0][95:64]) begin
      report_error($sformatf("high vol-of-vol job is not mostly exponential: %s",
                             describe_result(result)));
    end
    result = result_of(tag_xi_zero);
    if (result[0][127:96] != 0 || result[0][95:64] != 96) begin
      report_error($sformatf("xi = 0 job left the degenerate branch: %s", describe_result(result)));
    end
    expect_flags(tag_xi_zero, 16'h0000, 16'hFFFF, "xi = 0");
    expect_flags(tag_twenty, 16'h0080, 16'hFF7F, "20-year step");
    expect_flags(tag_twenty_exponential, 16'h0080, 16'hFF7F, "20-year exponential step");
    result = result_of(tag_twenty_exponential);
    if (result[0][127:96] != 256) begin
      report_error($sformatf("20-year exponential job left branch E: %s", describe_result(result)));
    end
    expect_flags(tag_saturate, 16'h0060, 16'hFF9F, "saturating sums");
    expect_flags(tag_theta_zero, 16'h0000, 16'hFFFF, "theta = 0");
    result = result_of(tag_theta_zero);
    if (result[0][95:64] == 0 || result[0][127:96] == 0) begin
      report_error($sformatf("theta = 0 job should mix branches: %s", describe_result(result)));
    end
    expect_flags(tag_flushed, 16'h0000, 16'hFFFF, "m2 flushed to zero");
    result = result_of(tag_flushed);
    if (result[0][95:64] != 16 || result[0][127:96] != 0) begin
      report_error($sformatf("flushed m2 should take branch D on every step: %s",
                             describe_result(result)));
    end
    expect_flags(tag_lane_squares, 16'h0040, 16'hFFBF, "sum of squares overflowed in one lane");
    expect_flags(tag_infinite, 16'h0100, 16'hFEFF, "v0 = +inf");
    result = result_of(tag_infinite);
    if (result[0][61:48] != 8) begin
      report_error($sformatf("v0 = +inf job should count 8 invalid paths: %s", describe_result(result)));
    end
    expect_flags(tag_still, 16'h0000, 16'hFFFF, "zero variance");
    result = result_of(tag_wide);
    if (result[0][127:96] != 8) begin
      report_error($sformatf("overflowed s2h should take branch E: %s", describe_result(result)));
    end
    expect_flags(tag_invalid, 16'h0100, 16'hFEFF, "y0 = 100");
    result = result_of(tag_invalid);
    if (result[0][61:48] != 8 || result[1] != 0) begin
      report_error($sformatf("y0 = 100 job should count 8 invalid paths: %s", describe_result(result)));
    end
    check_registers_idle("end of branch test");
    test_lane_errors();
  endtask

  // Lane error bits of STATUS across jobs that start some lanes, none or all
  task automatic test_lane_errors();
    job_spec_t   spec;
    logic [31:0] value;
    logic [7:0]  errors_before;
    logic [7:0]  errors;
    logic [7:0]  busy;
    int          cleared_seen;

    // A rejected job starts no lane
    set_lane_enable(8'hFF);
    send_job(with_header(build_descriptor(standard_job(new_tag(), 8, 1)), -1, -1, 2));
    wait_idle(20000);
    csr_expect(ADDR_STATUS, {lane_error_model, 24'd0}, "STATUS after a rejected job");

    // Under seed 4, v0 < 0 leaves a NaN payoff on lanes 0, 1, 2, 5 and 7
    spec = standard_job(new_tag(), 8, 1);
    spec.v0   = -0.04;
    spec.seed = 64'd4;
    run_job(spec);
    wait_idle(20000);
    if (lane_error_model == 8'h00 || lane_error_model == 8'hFF) begin
      report_error($sformatf("lane errors %02h do not differ between lanes", lane_error_model));
    end
    csr_expect(ADDR_STATUS, {lane_error_model, 24'd0}, "STATUS after invalid paths on some lanes");

    // A clean job on lanes 0 to 3 clears their bits at its start and leaves
    // the other lanes' bits alone
    set_lane_enable(8'h0F);
    errors_before = lane_error_model;
    run_job(standard_job(new_tag(), 64, 4));
    cleared_seen = 0;
    while (pending.size() > 0 || beat_queue.size() > 0) begin
      csr_read(ADDR_STATUS, value);
      errors = value[31:24];
      busy   = value[15:8];
      if ((errors & ~errors_before) != 8'd0 || (errors & busy) != 8'd0) begin
        report_error($sformatf("STATUS %08h during a clean job, lane errors %02h before it",
                               value, errors_before));
      end
      if ((errors_before & busy & 8'h0F) != 8'd0) begin
        cleared_seen++;
      end
    end
    wait_idle(20000);
    if (cleared_seen == 0) begin
      report_error("no STATUS read fell while a lane with an error bit was busy");
    end
    csr_expect(ADDR_STATUS, {lane_error_model, 24'd0}, "STATUS after a clean job on lanes 0 to 3");

    // A core reset clears the lanes
    pulse_core_reset(40);
    wait_reg(4);
    csr_expect(ADDR_STATUS, 32'd0, "STATUS after a core reset");
  endtask

  // --------------------------------------------------------------------------
  // Index-level job, unnormalized and normalized
  // --------------------------------------------------------------------------

  task automatic test_index();
    job_spec_t spec;
    int tag_raw;
    int tag_normalized;

    // At a 15% rate the root mean square payoff is about 1,200, so the
    // squares pass 2^32 from about 3,000 paths.
    spec = standard_job(new_tag(), 3584, 1);
    spec.spot      = 5000.0;
    spec.strike    = 5000.0;
    spec.rate      = 0.15;
    spec.kappa     = 2.0;
    spec.theta     = 0.04;
    spec.v0        = 0.04;
    spec.xi        = 0.3;
    spec.rho       = -0.5;
    spec.dt        = 1.0;
    spec.normalize = 1'b0;
    tag_raw = spec.tag;
    run_job(spec);
    spec.tag       = new_tag();
    spec.paths     = 256;
    spec.normalize = 1'b1;
    tag_normalized = spec.tag;
    run_job(spec);
    wait_idle(100000);
    expect_flags(tag_raw, 16'h0040, 16'hFE3F, "index level, unnormalized");
    expect_flags(tag_normalized, 16'h0000, 16'hFFFF, "index level, normalized");
    check_registers_idle("end of index test");
  endtask

  // --------------------------------------------------------------------------
  // Back-pressure on both streams
  // --------------------------------------------------------------------------

  task automatic send_mixed_jobs(input int count);
    for (int i = 0; i < count; i++) begin
      if (random_below(8) == 0) begin
        send_job(with_header(build_descriptor(small_job(1, 8, 2)), -1, -1, 2 + random_below(14)));
      end else begin
        run_job(small_job(1, 24, 3));
      end
    end
  endtask

  task automatic test_backpressure();
    ready_mode  = READY_TOGGLE;
    gap_percent = 30;
    gap_longest = 3;
    send_mixed_jobs(5);
    wait_idle(60000);

    ready_mode    = READY_RANDOM;
    stall_percent = 50;
    gap_percent   = 50;
    gap_longest   = 6;
    send_mixed_jobs(5);
    wait_idle(60000);

    set_lane_enable(8'h81);
    stall_percent = 90;
    send_mixed_jobs(3);
    wait_idle(60000);

    // Results wait while the consumer stops
    set_lane_enable(8'hFF);
    ready_mode  = READY_STOP;
    gap_percent = 0;
    send_mixed_jobs(2);
    wait_core(400);
    ready_mode = READY_TOGGLE;
    wait_idle(60000);
    ready_mode = READY_ALWAYS;
    check_registers_idle("end of back-pressure test");
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // Reads one counter in the first reg_clk cycle after the release
  task automatic read_first_after_release(input logic [15:0] address, input logic [31:0] expected,
                                          input string what);
    @(posedge reg_clk);
    csr_expect(address, expected, what);
  endtask

  task automatic test_core_reset();
    descriptor_t beats;
    logic [31:0] value;
    logic [15:0] counters [5];

    // Between job beats, at the minimum length
    beats = build_descriptor(small_job(4, 16, 2));
    send_beat(beats[0]);
    send_beat(beats[1]);
    wait (beat_queue.size() == 0);
    wait_core(6);
    pulse_core_reset(40);
    run_job(small_job(4, 16, 2));
    wait_idle(20000);
    check_registers_idle("after a reset between job beats");

    // Between result beats
    ready_mode = READY_STOP;
    run_job(small_job(4, 16, 2));
    wait (result_valid === 1'b1);
    @(posedge core_clk);
    ready_mode = READY_ONCE;
    wait (have_first);
    wait_core(8);
    if (!result_valid) begin
      report_error("second result beat not offered");
    end
    pulse_core_reset(40 + random_below(8));
    ready_mode = READY_ALWAYS;
    run_job(small_job(4, 16, 2));
    wait_idle(20000);
    check_registers_idle("after a reset between result beats");

    // Mid-job with a descriptor held, and the register side during reset
    set_lane_enable(8'h3C);
    run_job(standard_job(new_tag(), 200, 4));
    run_job(standard_job(new_tag(), 20, 2));
    wait_core(600);
    assert_core_reset();
    wait_reg(12);
    csr_expect(ADDR_ID, ID_VALUE, "ID during core reset");
    csr_expect(ADDR_STATUS, STATUS_IN_RESET, "STATUS during core reset");
    csr_expect(ADDR_LANE_ENABLE, 32'd0, "LANE_ENABLE during core reset");
    csr_expect(ADDR_JOBS, 32'd0, "JOBS during core reset");
    csr_expect(ADDR_CYCLES_LO, 32'd0, "CYCLES_LO during core reset");
    csr_write_reg(ADDR_LANE_ENABLE, 32'h0000000F);
    release_core_reset();
    @(posedge reg_clk);
    csr_read(ADDR_STATUS, value);
    if (value != 32'd0 && value != STATUS_IN_RESET) begin
      report_error($sformatf("STATUS %08h in the first cycle after a core reset", value));
    end
    wait_reg(4);
    check_registers_idle("after a reset during a job");

    // Every counter read in the first cycle after a reset
    counters = '{ADDR_JOBS, ADDR_STEPS_LO, ADDR_STEPS_HI, ADDR_CYCLES_LO, ADDR_CYCLES_HI};
    foreach (counters[i]) begin
      run_job(small_job(4, 12, 2));
      wait_idle(20000);
      pulse_core_reset(40 + random_below(40));
      read_first_after_release(counters[i], 32'd0, "counter in the first cycle after a core reset");
    end
    read_first_after_release(ADDR_ERROR, 32'd0, "ERROR after a core reset");

    // A job in the first core cycle after the release, led by a stray beat
    assert_core_reset();
    hold_core_reset(40);
    release_core_reset();
    send_beat(stray_beat(3));
    run_job(small_job(4, 16, 2));
    wait_idle(20000);
    check_registers_idle("after a job started at the release");
  endtask

  // --------------------------------------------------------------------------
  // Register reset
  // --------------------------------------------------------------------------

  task automatic test_reg_reset();
    logic [31:0] value;
    logic [31:0] value_before;
    logic [15:0] counters [5];
    bit          acked;

    set_lane_enable(8'h77);

    // Mid-traffic, at the minimum length; jobs carry on
    ready_mode    = READY_RANDOM;
    stall_percent = 30;
    send_mixed_jobs(8);
    fork
      wait_idle(60000);
      begin
        repeat (4) csr_read(ADDR_JOBS, value);
        csr_write_reg(ADDR_LANE_ENABLE, 32'h00000077);
        pulse_reg_reset(8);
        @(posedge reg_clk);
        csr_expect(ADDR_LANE_ENABLE, 32'h00000077, "LANE_ENABLE after a register reset");
        repeat (4) csr_read(ADDR_STATUS, value);
      end
    join
    ready_mode = READY_ALWAYS;
    check_registers_idle("after a register reset in traffic");

    // A request raised during the reset is served after it
    assert_reg_reset();
    wait_reg(3);
    fork
      csr_access(1'b0, ADDR_ID, 32'd0, value, acked, 1'b0);
      begin
        wait_reg(6);
        release_reg_reset();
      end
    join
    if (!acked || value != ID_VALUE) begin
      report_error($sformatf("request held across a register reset: ack %0d data %08h", acked, value));
    end

    // Every counter read in the first cycle after a reset keeps its value
    run_job(small_job(20, 40, 3));
    wait_idle(20000);
    counters = '{ADDR_JOBS, ADDR_STEPS_LO, ADDR_STEPS_HI, ADDR_CYCLES_LO, ADDR_CYCLES_HI};
    foreach (counters[i]) begin
      csr_read(counters[i], value_before);
      pulse_reg_reset(8 + random_below(8));
      read_first_after_release(counters[i], value_before, "counter in the first cycle after a register reset");
    end
    check_registers_idle("end of register reset test");
  endtask

  // --------------------------------------------------------------------------
  // Both resets
  // --------------------------------------------------------------------------

  task automatic test_both_resets();
    logic [31:0] value;

    for (int order = 0; order < 3; order++) begin
      set_lane_enable(8'hE7);
      send_mixed_jobs(2);
      run_job(standard_job(new_tag(), 64, 4));
      wait_core(400 + random_below(400));
      fork
        assert_core_reset();
        assert_reg_reset();
      join
      fork
        hold_core_reset(40);
        wait_reg(8);
      join
      case (order)
        0: begin
          release_reg_reset();
          release_core_reset();
        end
        1: begin
          release_core_reset();
          release_reg_reset();
        end
        default: begin
          // Core reset held past the register side's release
          release_reg_reset();
          @(posedge reg_clk);
          csr_expect(ADDR_STATUS, STATUS_IN_RESET, "STATUS with only the core in reset");
          wait_core(20);
          release_core_reset();
        end
      endcase
      @(posedge reg_clk);
      csr_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after both resets");
      csr_read(ADDR_STATUS, value);
      if (value != 32'd0 && value != STATUS_IN_RESET) begin
        report_error($sformatf("STATUS %08h after both resets", value));
      end
      run_job(small_job(4, 30, 3));
      wait_idle(20000);
      check_registers_idle("after both resets");
    end

    // A register reset inside a core reset
    run_job(standard_job(new_tag(), 64, 4));
    wait_core(200);
    assert_core_reset();
    wait_core(20);
    pulse_reg_reset(8);
    wait_core(30);
    release_core_reset();
    @(posedge reg_clk);
    csr_expect(ADDR_JOBS, 32'd0, "JOBS after nested resets");
    run_job(small_job(4, 30, 3));
    wait_idle(20000);
    check_registers_idle("after nested resets");
  endtask

  // --------------------------------------------------------------------------
  // A reset in each cycle of a crossing access
  // --------------------------------------------------------------------------

  task automatic test_access_resets();
    logic [31:0] value;
    logic [31:0] jobs_before;
    logic [7:0]  old_mask;
    logic [7:0]  new_mask;
    bit          acked;
    bit          write;
    int          length;

    run_job(small_job(4, 12, 2));
    wait_idle(20000);
    access_cycles_max = 0;
    csr_read(ADDR_JOBS, value);
    length = access_cycles_max;

    // Every offset for each reset alone, every other one for both together
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = kind / 2; offset <= length + 1; offset += 1 + kind / 2) begin
        write       = (offset % 2) == 0;
        old_mask    = lane_enable_model;
        new_mask    = old_mask ^ 8'(random_range(1, 255));
        jobs_before = 32'(jobs_model);
        fork
          csr_access(write, write ? ADDR_LANE_ENABLE : ADDR_JOBS, {24'd0, new_mask}, value, acked);
          begin
            wait_reg(offset);
            if (kind != 1) begin
              assert_core_reset();
            end
            if (kind != 0) begin
              assert_reg_reset();
            end
          end
        join
        fork
          if (kind != 1) hold_core_reset(40);
          if (kind != 0) wait_reg(8);
        join
        if (kind != 0) release_reg_reset();
        if (kind != 1) release_core_reset();

        // The access finishes across a core reset alone
        if (kind == 0) begin
          if (!acked) begin
            report_error($sformatf("access at offset %0d lost in a core reset", offset));
          end else if (!write && value != jobs_before && value != 32'd0) begin
            report_error($sformatf("JOBS read %08h across a core reset", value));
          end
        end

        @(posedge reg_clk);
        csr_read(ADDR_LANE_ENABLE, value);
        if (kind == 1) begin
          if (write && value[7:0] != old_mask && value[7:0] != new_mask) begin
            report_error($sformatf("LANE_ENABLE %02h after a write cut by a register reset", value));
          end
          if (!write && value[7:0] != old_mask) begin
            report_error("LANE_ENABLE changed by a read cut by a register reset");
          end
          lane_enable_model = value[7:0];
        end else begin
          // The register side may still see the core in reset
          if (value != 32'h000000FF && value != 32'd0) begin
            report_error($sformatf("LANE_ENABLE %08h just after a core reset", value));
          end
          wait_reg(6);
          csr_expect(ADDR_LANE_ENABLE, 32'h000000FF, "LANE_ENABLE after a core reset");
        end
      end
    end
    lane_enable_model = 8'hFF;
    csr_write_reg(ADDR_LANE_ENABLE, 32'h000000FF);
    run_job(small_job(4, 30, 3));
    wait_idle(20000);
    check_registers_idle("end of access reset test");
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  task automatic test_random();
    logic [31:0] value;
    logic [31:0] jobs_seen;
    int          choice;

    jobs_seen = 0;
    for (int round = 0; round < 6; round++) begin
      choice = random_below(100);
      ready_mode    = ready_mode_t'(random_below(3));
      stall_percent = random_range(0, 80);
      gap_percent   = random_range(0, 60);
      gap_longest   = random_range(1, 5);
      if (choice < 12) begin
        wait_idle(60000);
        set_lane_enable((random_below(6) == 0) ? 8'h00 : 8'(random32()));
        jobs_seen = 32'(jobs_model);
      end else if (choice < 20) begin
        send_mixed_jobs(3);
        wait_core(random_range(10, 600));
        pulse_core_reset(random_range(40, 90));
        jobs_seen = 0;
      end else if (choice < 28) begin
        send_mixed_jobs(3);
        wait_core(random_range(10, 600));
        pulse_reg_reset(random_range(8, 14));
        @(posedge reg_clk);
      end else begin
        if (random_below(5) == 0) begin
          send_beat(stray_beat(random_range(1, 3)));
        end
        send_mixed_jobs(random_range(1, 4));
        repeat (random_range(1, 6)) begin
          csr_read(ADDR_JOBS, value);
          if (value < jobs_seen) begin
            report_error($sformatf("JOBS went back from %0d to %0d", jobs_seen, value));
          end
          jobs_seen = value;
        end
      end
    end
    ready_mode  = READY_ALWAYS;
    gap_percent = 0;
    run_job(small_job(4, 30, 3));
    wait_idle(60000);
    check_registers_idle("end of random test");
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload on all eight lanes
  // --------------------------------------------------------------------------

  // Three back-to-back jobs. The first fills the engine, and the second and
  // third differ only in path count, so the difference of their durations is
  // the steady-state cost of the extra path steps, free of the fixed cost of
  // a job start and end.
  localparam int WORKLOAD_STEPS       = 4;
  localparam int WORKLOAD_SMALL_PATHS = 128;
  localparam int WORKLOAD_LARGE_PATHS = 512;

  task automatic test_workload();
    longint  small_cycles;
    longint  large_cycles;
    longint  extra_steps;
    longint  window_steps;
    longint  window_cycles;
    longint  steps_counter;
    longint  cycles_counter;
    realtime window_start;
    realtime window_end;
    int      first;

    first = results_total;
    run_job(standard_job(new_tag(), WORKLOAD_SMALL_PATHS, WORKLOAD_STEPS));
    run_job(standard_job(new_tag(), WORKLOAD_SMALL_PATHS, WORKLOAD_STEPS));
    run_job(standard_job(new_tag(), WORKLOAD_LARGE_PATHS, WORKLOAD_STEPS));
    wait (results_total == first + 1);
    window_start = $realtime;
    wait_idle(100000);
    window_end = $realtime;
    if (results_total != first + 3) begin
      report_error("workload results missing");
      return;
    end

    // Each job starts when the result before it has gone
    small_cycles  = result_cycles[first + 1] - result_cycles[first];
    large_cycles  = result_cycles[first + 2] - result_cycles[first + 1];
    extra_steps   = longint'(WORKLOAD_LARGE_PATHS - WORKLOAD_SMALL_PATHS) * WORKLOAD_STEPS;
    window_steps  = longint'(WORKLOAD_SMALL_PATHS + WORKLOAD_LARGE_PATHS) * WORKLOAD_STEPS;
    window_cycles = small_cycles + large_cycles;
    $display("jobs of %0d and %0d path steps took %0d and %0d cycles",
             WORKLOAD_SMALL_PATHS * WORKLOAD_STEPS, WORKLOAD_LARGE_PATHS * WORKLOAD_STEPS,
             small_cycles, large_cycles);
    $display("window rate, job starts included: %0d path steps per 1,000 cycles",
             window_steps * 1000 / window_cycles);
    $display("FIGURE path_steps_per_kcycle %0d", extra_steps * 1000 / (large_cycles - small_cycles));
    $display("FIGURE window_start_ns %0d", longint'(window_start));
    $display("FIGURE window_end_ns %0d", longint'(window_end));
    read_counter(ADDR_STEPS_LO, steps_counter);
    read_counter(ADDR_CYCLES_LO, cycles_counter);
    $display("engine counters: %0d path steps in %0d running cycles", steps_counter, cycles_counter);
    check_registers_idle("end of workload");
  endtask

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------

  task automatic run_test(input string name);
    case (name)
      "registers":     test_registers();
      "rejects":       test_rejects();
      "branches":      test_branches();
      "index":         test_index();
      "backpressure":  test_backpressure();
      "core_reset":    test_core_reset();
      "reg_reset":     test_reg_reset();
      "both_resets":   test_both_resets();
      "access_resets": test_access_resets();
      "random":        test_random();
      "workload":      test_workload();
      default:         report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  realtime watchdog_time = 400000.0;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_seed(seed, test_name);
    reg_phase    = real'(random_below(10000)) / 1000.0;
    reg_low_time = 5.0 + real'(random_range(1, 7)) / 1000.0;
    clocks_ready = 1'b1;
    $display("test %s seed %0d core period %0.3f ns reg_clk phase %0.3f ns period %0.3f ns",
             test_name, seed, core_period, reg_phase, 5.0 + reg_low_time);

    fork
      begin
        #(watchdog_time);
        report_error($sformatf("watchdog: %s still running at %0t", test_name, $realtime));
        $finish;
      end
    join_none

    initial_reset();
    run_test(test_name);
    wait_idle(400000);

    if (error_count == 0 && jobs_checked == 0) begin
      report_error("no result was checked");
    end
    $display("%0d results checked, longest register access %0d reg_clk cycles",
             jobs_checked, access_cycles_max);
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH %s", (error_count == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
