// ----------------------------------------------------------------------------
// long_tb.sv   Long-job rate and step latency bench
// ----------------------------------------------------------------------------

module long_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mce_tb_pkg::*;

  localparam int LANES = 8;
  localparam int SLOTS = 8;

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
    .scan_en      (1'b0),
    .scan_in      (17'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run settings and clocks
  // ==========================================================================

  int      seed        = 1;
  int      paths       = 8192;
  int      steps       = 50;
  int      jobs        = 2;
  int      drop_result = 0;
  bit      use_model   = 1'b1;
  string   check_mode  = "model";
  realtime core_period = 1.25;
  real     step_years  = 0.0;
  bit      clocks_on   = 1'b0;

  initial begin : core_clock
    wait (clocks_on);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin : reg_clock
    wait (clocks_on);
    forever #(5.0) reg_clk = ~reg_clk;
  end

  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // ==========================================================================
  // Sequencer probes
  // ==========================================================================

  logic [LANES-1:0]            seq_start;
  logic [LANES-1:0]            seq_first;
  logic [LANES-1:0][SLOTS-1:0] seq_free;
  logic [LANES-1:0][SLOTS-1:0] seq_retire;
  logic [LANES-1:0][SLOTS-1:0] seq_last;

`define LONG_TB_PROBE(n) \
  assign seq_start[n]  = dut.u_lane``n.u_seq.start; \
  assign seq_first[n]  = dut.u_lane``n.u_seq.next_first; \
  assign seq_free[n]   = dut.u_lane``n.u_seq.free_slot; \
  assign seq_retire[n] = dut.u_lane``n.u_seq.retire; \
  assign seq_last[n]   = dut.u_lane``n.u_seq.last_q;

  `LONG_TB_PROBE(0)
  `LONG_TB_PROBE(1)
  `LONG_TB_PROBE(2)
  `LONG_TB_PROBE(3)
  `LONG_TB_PROBE(4)
  `LONG_TB_PROBE(5)
  `LONG_TB_PROBE(6)
  `LONG_TB_PROBE(7)

`undef LONG_TB_PROBE

  // ==========================================================================
  // Step latency
  // ==========================================================================

  // A step's latency runs from the cycle its start is taken to the cycle its
  // write-back is on wr_valid, one cycle after retire. A step with a state
  // read is one that is not the first of its path.
  typedef struct {
    longint count;
    longint sum;
    longint max;
  } tally_t;

  longint slot_begin [LANES][SLOTS];
  bit     slot_read  [LANES][SLOTS];
  longint lane_steps [LANES];

  bit     measuring      = 1'b0;
  longint steps_done     = 0;
  longint steps_expected = 0;
  longint job_steps      = 0;
  longint window_low     = 0;
  longint window_high    = 0;
  longint window_steps   = 0;
  longint window_cycles  = 0;
  longint window_begin   = 0;

  tally_t steady_read;
  tally_t whole_read;
  tally_t middle_uncontended;

  function automatic void tally_add(ref tally_t tally, input longint value);
    tally.count++;
    tally.sum += value;
    if (value > tally.max) tally.max = value;
  endfunction

  function automatic void tally_clear(ref tally_t tally);
    tally = '{0, 0, 0};
  endfunction

  function automatic int onehot_index(input logic [SLOTS-1:0] onehot);
    for (int s = 0; s < SLOTS; s++) begin
      if (onehot[s]) return s;
    end
    return -1;
  endfunction

  always @(posedge core_clk) begin
    int     slot;
    longint latency;
    longint local_step;
    bit     steady;
    for (int lane = 0; lane < LANES; lane++) begin
      if (|seq_retire[lane]) begin
        slot    = onehot_index(seq_retire[lane]);
        latency = core_cycle + 1 - slot_begin[lane][slot];
        lane_steps[lane]++;
        if (measuring) begin
          local_step = steps_done % job_steps;
          steady     = local_step >= window_low && local_step < window_high;
          if (local_step == window_low) window_begin = core_cycle;
          if (local_step == window_high) begin
            window_steps  += window_high - window_low;
            window_cycles += core_cycle - window_begin;
          end
          steps_done++;
          if (slot_read[lane][slot]) tally_add(whole_read, latency);
          if (steady && slot_read[lane][slot]) tally_add(steady_read, latency);
        end else if (slot_read[lane][slot] && !seq_last[lane][slot]) begin
          tally_add(middle_uncontended, latency);
        end
      end
      if (seq_start[lane]) begin
        slot = onehot_index(seq_free[lane]);
        slot_begin[lane][slot] = core_cycle;
        slot_read[lane][slot]  = !seq_first[lane];
      end
    end
  end

  // ==========================================================================
  // Job driver
  // ==========================================================================

  logic [255:0] beat_queue [$];
  longint       accept_cycles [$];

  always @(posedge core_clk) begin
    if (job_valid && job_ready) begin
      void'(beat_queue.pop_front());
      if (job_data[255:254] == 2'd3) accept_cycles.push_back(core_cycle);
    end
    if (job_valid && !job_ready) begin
      job_valid <= 1'b1;
    end else if (beat_queue.size() > 0) begin
      job_valid <= 1'b1;
      job_data  <= beat_queue[0];
    end else begin
      job_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Results and scoreboard
  // ==========================================================================

  typedef struct {
    descriptor_t beats;
    result_t     expected;
  } pending_job_t;

  pending_job_t pending [$];
  longint       result_cycles [$];
  bit           have_first = 1'b0;
  logic [127:0] first_beat;
  int           results_seen    = 0;
  int           results_taken   = 0;
  int           results_matched = 0;
  longint       steps_reported  = 0;

  always @(posedge core_clk) begin
    result_ready <= core_rst_n;
  end

  function automatic void take_result(input result_t result);
    pending_job_t job;
    string        problem;
    results_seen++;

    // The dropped result stands for one lost on the way to the host
    if (results_seen == drop_result) begin
      $display("result %0d dropped by +drop_result", results_seen);
      return;
    end
    results_taken++;
    result_cycles.push_back(core_cycle);
    if (pending.size() == 0) begin
      report_error($sformatf("result with no job outstanding: %s", describe_result(result)));
      return;
    end
    job = pending.pop_front();
    problem = structure_problem(job.beats, result);
    if (problem != "") begin
      report_error($sformatf("job %04h: %s", job.beats[0][15:0], problem));
    end
    steps_reported += longint'(result[0][95:64]) + longint'(result[0][127:96]);
    if (use_model) begin
      job.expected = model_result(job.beats, 8'hFF);
      if (result != job.expected) begin
        report_error($sformatf("job %04h\n  got      %s\n  expected %s", job.beats[0][15:0],
                               describe_result(result), describe_result(job.expected)));
      end else begin
        results_matched++;
      end
    end
    $display("result %0d at cycle %0d: %s", results_seen, core_cycle, describe_result(result));
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && result_valid && result_ready) begin
      if (!result_last) begin
        if (have_first) report_error("two result beats without result_last");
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

  task automatic send_job(input job_spec_t spec);
    descriptor_t  beats;
    pending_job_t job;
    beats     = build_descriptor(spec);
    job.beats = beats;
    pending.push_back(job);
    for (int b = 0; b < 4; b++) begin
      beat_queue.push_back(beats[b]);
    end
  endtask

  task automatic wait_results(input int count, input longint limit);
    longint cycles = 0;
    while (results_seen < count && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    repeat (4) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Inputs change 1 ns after a reg_clk edge, so that no process resumed at
  // the edge can move them before the design samples them.
  task automatic csr_read(input logic [15:0] address, output logic [31:0] value);
    int cycles = 0;
    @(posedge reg_clk);
    #(1.0);
    csr_req   = 1'b1;
    csr_write = 1'b0;
    csr_addr  = address;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (!csr_ack && cycles < 64);
    value = csr_rdata;
    if (!csr_ack) report_error($sformatf("read of %04h got no acknowledge", address));
    #(1.0);
    csr_req = 1'b0;
    @(posedge reg_clk);
  endtask

  task automatic read_counter(input logic [15:0] low_address, output longint value);
    logic [31:0] high_first;
    logic [31:0] low;
    logic [31:0] high_second;
    csr_read(low_address + 16'd4, high_first);
    csr_read(low_address, low);
    csr_read(low_address + 16'd4, high_second);
    if (high_first != high_second) csr_read(low_address, low);
    value = {high_second, low};
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic string per_kcycle(input longint count, input longint cycles);
    return (cycles > 0) ? $sformatf("%.1f", real'(count) * 1000.0 / real'(cycles)) : "none";
  endfunction

  function automatic string mean_of(input tally_t tally);
    return (tally.count > 0) ? $sformatf("%.2f", real'(tally.sum) / real'(tally.count)) : "none";
  endfunction

  initial begin : main
    job_spec_t   spec;
    int          tag;
    longint      job_begin;
    longint      job_cycles;
    longint      steps_before;
    longint      cycles_before;
    longint      steps_counter;
    longint      cycles_counter;
    logic [31:0] jobs_counter;
    longint      lane_expected;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("paths=%d", paths));
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("jobs=%d", jobs));
    void'($value$plusargs("drop_result=%d", drop_result));
    void'($value$plusargs("check=%s", check_mode));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("dt=%f", step_years));
    use_model = check_mode == "model";
    random_seed(seed, "long");
    tally_clear(steady_read);
    tally_clear(whole_read);
    tally_clear(middle_uncontended);
    $display("long run seed %0d: %0d job(s) of %0d paths x %0d steps, check %s",
             seed, jobs, paths, steps, check_mode);
    if (step_years > 0.0) begin
      $display("step length %.4f years", step_years);
    end else begin
      $display("step length one year / %0d", steps);
    end
    if (paths < 1 || paths > 1024 * LANES || steps < 1 || steps > 65535 || jobs < 1) begin
      report_error("job shape out of range");
      $finish;
    end

    // Reset
    clocks_on = 1'b1;
    repeat (48) @(posedge core_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    #(0.3);
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);

    // Uncontended latency, one path a lane
    tag = 1;
    send_job(standard_job(16'(tag++), LANES, 3));
    wait_results(1, 20000);
    read_counter(ADDR_STEPS_LO, steps_before);
    read_counter(ADDR_CYCLES_LO, cycles_before);

    // Long jobs back to back, each measured between its first and last eighth
    job_steps      = longint'(paths) * steps;
    steps_expected = job_steps * jobs;
    window_low     = job_steps / 8;
    window_high    = job_steps - job_steps / 8;
    foreach (lane_steps[lane]) lane_steps[lane] = 0;
    measuring = 1'b1;
    for (int j = 0; j < jobs; j++) begin
      spec = standard_job(16'(tag++), paths, steps);
      // The standard set's step of the Specification, section 6, is 0.02
      // years (+dt=0.02); without +dt a job spans one year
      if (step_years > 0.0) spec.dt = step_years;
      send_job(spec);
    end
    wait_results(1 + jobs, 40 * steps_expected / LANES + 20000);
    measuring = 1'b0;

    // Counts
    if (results_taken != 1 + jobs) begin
      report_error($sformatf("%0d of %0d results arrived", results_taken, 1 + jobs));
    end
    if (pending.size() != 0) begin
      report_error($sformatf("%0d job(s) without a result", pending.size()));
    end
    if (steps_done != steps_expected || steps_reported != steps_expected + 3 * LANES) begin
      report_error($sformatf("%0d steps written back and %0d in results, %0d expected",
                             steps_done, steps_reported - 3 * LANES, steps_expected));
    end
    foreach (lane_steps[lane]) begin
      lane_expected = longint'(paths / LANES + ((lane < paths % LANES) ? 1 : 0)) * steps * jobs;
      $display("lane %0d: %0d steps", lane, lane_steps[lane]);
      if (lane_steps[lane] != lane_expected) begin
        report_error($sformatf("lane %0d wrote back %0d steps, %0d expected", lane,
                               lane_steps[lane], lane_expected));
      end
    end
    read_counter(ADDR_STEPS_LO, steps_counter);
    read_counter(ADDR_CYCLES_LO, cycles_counter);
    csr_read(ADDR_JOBS, jobs_counter);
    $display("engine counters: %0d jobs, %0d path steps in %0d running cycles",
             jobs_counter, steps_counter, cycles_counter);
    if (steps_counter - steps_before != steps_expected) begin
      report_error($sformatf("STEPS rose by %0d, expected %0d", steps_counter - steps_before,
                             steps_expected));
    end
    if (jobs_counter != 32'(1 + jobs)) begin
      report_error($sformatf("JOBS %0d, expected %0d", jobs_counter, 1 + jobs));
    end

    // Each job runs from its last descriptor beat, or from the result before
    // it when the descriptor was already held
    job_cycles = 0;
    if (accept_cycles.size() == 1 + jobs && result_cycles.size() == 1 + jobs) begin
      for (int j = 1; j <= jobs; j++) begin
        job_begin = (accept_cycles[j] > result_cycles[j - 1]) ? accept_cycles[j] : result_cycles[j - 1];
        $display("job %0d: %0d cycles", j, result_cycles[j] - job_begin);
        job_cycles += result_cycles[j] - job_begin;
      end
    end

    // Figures
    $display("FIGURE jobs_sent %0d", 1 + jobs);
    $display("FIGURE results_received %0d", results_taken);
    $display("FIGURE results_matched %0d", results_matched);
    $display("FIGURE path_steps %0d", steps_done);
    $display("FIGURE steady_window_cycles %0d", window_cycles);
    $display("FIGURE steady_path_steps_per_kcycle %s", per_kcycle(window_steps, window_cycles));
    $display("FIGURE job_cycles %0d", job_cycles);
    $display("FIGURE job_path_steps_per_kcycle %s", per_kcycle(steps_expected, job_cycles));
    $display("FIGURE counter_path_steps_per_kcycle %s",
             per_kcycle(steps_counter - steps_before, cycles_counter - cycles_before));
    $display("FIGURE uncontended_latency_mean %s", mean_of(middle_uncontended));
    $display("FIGURE uncontended_latency_max %0d", middle_uncontended.max);
    $display("FIGURE steady_latency_mean %s", mean_of(steady_read));
    $display("FIGURE steady_latency_max %0d", steady_read.max);
    $display("FIGURE job_latency_mean %s", mean_of(whole_read));
    $display("FIGURE job_latency_max %0d", whole_read.max);
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH %s", (error_count == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
