// ----------------------------------------------------------------------------
// job_seq_tb.sv   Unit testbench of the job sequencer and broadcast
// ----------------------------------------------------------------------------

module job_seq_tb;
  import mce_num_pkg::seed_word;

  typedef logic [3:0][255:0] descriptor_t;

  typedef struct packed {
    logic [2:0]   kind;
    logic [7:0]   select;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [13:0] paths;
    logic [4:0]  flags;
  } form_t;

  logic                core_clk;
  logic                rst_n;
  logic                job_valid;
  logic [255:0]        job_data;
  logic                job_ready;
  logic [7:0]          lane_enable;
  logic [3:0][253:0]   slot_data;
  logic                bcast_start;
  logic                bcast_free;
  logic                bcast_done;
  logic [7:0]          take_mask;
  logic [7:0][10:0]    lane_paths;
  logic                reduce_done;
  logic                form_result;
  logic [15:0]         job_tag;
  logic [13:0]         job_paths;
  logic [4:0]          reject_flags;
  logic                result_sent;
  logic                framing_error;
  logic                job_running;
  logic                job_active;
  logic                descriptor_held;
  logic                seed_load;
  logic                seed_step;
  logic [31:0]         seed_word_out;
  logic                south_valid;
  logic [7:0]          south_select;
  logic [2:0]          south_kind;
  logic [255:0]        south_data;
  logic                north_valid;
  logic [7:0]          north_select;
  logic [2:0]          north_kind;
  logic [255:0]        north_data;

  mce_job_seq u_job_seq (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .job_valid       (job_valid),
    .job_data        (job_data),
    .job_ready       (job_ready),
    .lane_enable     (lane_enable),
    .slot_data       (slot_data),
    .bcast_start     (bcast_start),
    .bcast_free      (bcast_free),
    .bcast_done      (bcast_done),
    .take_mask       (take_mask),
    .lane_paths      (lane_paths),
    .reduce_done     (reduce_done),
    .form_result     (form_result),
    .job_tag         (job_tag),
    .job_paths       (job_paths),
    .reject_flags    (reject_flags),
    .result_sent     (result_sent),
    .framing_error   (framing_error),
    .job_running     (job_running),
    .job_active      (job_active),
    .descriptor_held (descriptor_held)
  );

  mce_seed u_seed (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .load     (seed_load),
    .step     (seed_step),
    .seed     (slot_data[0][111:48]),
    .word     (seed_word_out)
  );

  mce_bcast u_bcast (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (bcast_start),
    .take_mask    (take_mask),
    .lane_paths   (lane_paths),
    .slot_data    (slot_data),
    .free         (bcast_free),
    .done         (bcast_done),
    .seed_load    (seed_load),
    .seed_step    (seed_step),
    .seed_word    (seed_word_out),
    .south_valid  (south_valid),
    .south_select (south_select),
    .south_kind   (south_kind),
    .south_data   (south_data),
    .north_valid  (north_valid),
    .north_select (north_select),
    .north_kind   (north_kind),
    .north_data   (north_data)
  );

  // ==========================================================================
  // Clock, watchdog and result
  // ==========================================================================

  initial core_clk = 1'b0;
  always #0.625 core_clk = ~core_clk;

  int errors = 0;
  int checks = 0;

  initial begin
    #2000000;
    $display("job_seq_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("job_seq_tb: FAIL %s at %0t", what, $time);
      end
    end
  endtask

  // ==========================================================================
  // Reference rules
  // ==========================================================================

  function automatic int lanes_in(input logic [7:0] mask);
    int count;
    count = 0;
    for (int lane = 0; lane < 8; lane++) begin
      count += int'(mask[lane]);
    end
    return count;
  endfunction

  // Flags 0 to 4 of the Magdalena-MCE Interface, section 2.4
  function automatic logic [4:0] expected_flags(input descriptor_t job, input logic [7:0] mask);
    logic [4:0] flags;
    int paths;
    int count;
    paths = int'(job[0][29:16]);
    count = lanes_in(mask);
    flags[1] = (paths == 0) || (paths > 1024 * count);
    flags[2] = job[0][47:32] == 16'd0;
    flags[3] = job[0][115:112] > 4'd1;
    flags[4] = count == 0;
    flags[0] = |flags[4:1];
    return flags;
  endfunction

  // The j-th enabled lane gets ceil((paths - j) / n) paths
  function automatic logic [10:0] expected_share(input int paths, input logic [7:0] mask, input int lane);
    int rank;
    int count;
    if (!mask[lane]) begin
      return 11'd0;
    end
    rank = 0;
    for (int lower = 0; lower < lane; lower++) begin
      rank += int'(mask[lower]);
    end
    count = lanes_in(mask);
    if (paths <= rank) begin
      return 11'd0;
    end
    return 11'((paths - rank + count - 1) / count);
  endfunction

  function automatic descriptor_t make_job(input logic [15:0] tag,
                                           input int paths,
                                           input int steps,
                                           input logic [63:0] seed,
                                           input int kind);
    descriptor_t job;
    for (int beat = 0; beat < 4; beat++) begin
      for (int word = 0; word < 8; word++) begin
        job[beat][32*word +: 32] = $urandom;
      end
      job[beat][255:254] = 2'(beat);
    end
    job[0][15:0]    = tag;
    job[0][29:16]   = 14'(paths);
    job[0][47:32]   = 16'(steps);
    job[0][111:48]  = seed;
    job[0][115:112] = 4'(kind);
    return job;
  endfunction

  function automatic logic [63:0] random_seed();
    return {$urandom, $urandom};
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================

  beat_t       beats[$];
  form_t       forms[$];
  logic [7:0]  start_masks[$];
  int          framing_seen = 0;
  logic [7:0]  mask_before = 8'd0;
  logic        active_before = 1'b0;

  // Sampled mid-cycle, away from the edges where the design and the stimulus
  // change
  always @(negedge core_clk) begin
    if (rst_n) begin
      check(!(descriptor_held && job_ready), "job_ready low while a descriptor is held");
      check((south_valid == north_valid) && (!south_valid ||
            ((south_kind == north_kind) && (south_select == north_select) && (south_data == north_data))),
            "both rows carry the same beat");
      if (south_valid) begin
        beats.push_back('{kind: south_kind, select: south_select, data: south_data});
      end
      if (form_result) begin
        forms.push_back('{tag: job_tag, paths: job_paths, flags: reject_flags});
      end
      if (framing_error) begin
        framing_seen++;
      end
      // The mask of a job is the one in place at the edge where it starts
      if (job_active && !active_before) begin
        start_masks.push_back(mask_before);
      end
    end
    mask_before   = lane_enable;
    active_before = job_active;
  end

  // Stimulus changes just after a rising edge
  task automatic step();
    @(posedge core_clk);
    #0.2;
  endtask

  // ==========================================================================
  // Host side
  // ==========================================================================

  // Framing model of the Magdalena-MCE Interface, section 2.3
  descriptor_t expected_jobs[$];
  descriptor_t open_job;
  int          expected_index = 0;
  int          framing_expected = 0;
  int          gap_limit = 3;

  task automatic send_beat(input logic [255:0] beat);
    int   index;
    logic taken;
    repeat ($urandom_range(0, gap_limit)) step();
    job_valid = 1'b1;
    job_data  = beat;
    do begin
      taken = job_ready;
      step();
    end while (!taken);
    job_valid = 1'b0;
    job_data  = {8{$urandom}};

    index = int'(beat[255:254]);
    if (index == 0) begin
      if (expected_index != 0) begin
        framing_expected++;
      end
      open_job[0]    = beat;
      expected_index = 1;
    end else if (index == expected_index) begin
      open_job[index] = beat;
      expected_index  = (index + 1) % 4;
      if (index == 3) begin
        expected_jobs.push_back(open_job);
      end
    end else begin
      framing_expected++;
      expected_index = 0;
    end
  endtask

  task automatic send_job(input descriptor_t job);
    for (int beat = 0; beat < 4; beat++) begin
      send_beat(job[beat]);
    end
  endtask

  // ==========================================================================
  // Engine side
  // ==========================================================================

  int jobs_checked = 0;
  int jobs_rejected = 0;

  task automatic wait_cycles(input int count);
    repeat (count) step();
  endtask

  task automatic take_beat(output beat_t beat);
    int waited;
    waited = 0;
    while (beats.size() == 0) begin
      step();
      waited++;
      if (waited > 200) begin
        check(1'b0, "broadcast beat arrives");
        beat = '0;
        return;
      end
    end
    beat = beats.pop_front();
  endtask

  task automatic check_job(input descriptor_t job, input logic [7:0] mask);
    logic [4:0]  flags;
    logic [7:0]  take;
    logic [10:0] share;
    logic [63:0] seed;
    beat_t       beat;
    form_t       form;
    int          paths;
    int          waited;

    flags = expected_flags(job, mask);
    paths = int'(job[0][29:16]);
    seed  = job[0][111:48];
    take  = 8'd0;
    for (int lane = 0; lane < 8; lane++) begin
      take[lane] = expected_share(paths, mask, lane) != 11'd0;
    end

    if (!flags[0]) begin
      for (int kind = 0; kind < 4; kind++) begin
        take_beat(beat);
        check(beat.kind == 3'(kind), $sformatf("job %h beat kind %0d", job[0][15:0], kind));
        check(beat.select == take, $sformatf("job %h beat %0d select %h, expected %h", job[0][15:0], kind, beat.select, take));
        check(beat.data == job[kind], $sformatf("job %h beat %0d unchanged", job[0][15:0], kind));
      end
      for (int lane = 0; lane < 8; lane++) begin
        share = expected_share(paths, mask, lane);
        if (share != 11'd0) begin
          take_beat(beat);
          check(beat.kind == 3'd4, $sformatf("job %h seed beat of lane %0d", job[0][15:0], lane));
          check(beat.select == 8'(1 << lane), $sformatf("job %h seed beat select of lane %0d", job[0][15:0], lane));
          check(beat.data[202:192] == share, $sformatf("job %h lane %0d gets %0d paths, expected %0d",
                                                       job[0][15:0], lane, beat.data[202:192], share));
          for (int word = 0; word < 6; word++) begin
            check(beat.data[32*word +: 32] == seed_word(seed, 3'(lane), word / 3 != 0, 2'(word % 3)),
                  $sformatf("job %h lane %0d seed word %0d", job[0][15:0], lane, word));
          end
        end
      end
      take_beat(beat);
      check(beat.kind == 3'd5, $sformatf("job %h start beat", job[0][15:0]));
      check(beat.select == take, $sformatf("job %h start beat select", job[0][15:0]));

      // Lanes run, then report
      wait_cycles($urandom_range(1, 30));
      check(beats.size() == 0, "no beat after start");
      reduce_done = 1'b1;
      step();
      reduce_done = 1'b0;
    end

    waited = 0;
    while (forms.size() == 0 && waited < 100) begin
      step();
      waited++;
    end
    check(forms.size() != 0, $sformatf("job %h forms a result", job[0][15:0]));
    if (forms.size() != 0) begin
      form = forms.pop_front();
      check(form.tag == job[0][15:0], $sformatf("result tag %h, expected %h", form.tag, job[0][15:0]));
      check(form.paths == job[0][29:16], $sformatf("job %h result paths", job[0][15:0]));
      check(form.flags == flags, $sformatf("job %h flags %b, expected %b with mask %h",
                                           job[0][15:0], form.flags, flags, mask));
    end
    check(beats.size() == 0, $sformatf("job %h rejected without broadcast", job[0][15:0]));
    jobs_checked++;
    if (flags[0]) begin
      jobs_rejected++;
    end

    // Host takes the result
    wait_cycles($urandom_range(0, 8));
    result_sent = 1'b1;
    step();
    result_sent = 1'b0;
  endtask

  initial begin : engine
    descriptor_t job;
    logic [7:0]  mask;
    wait (rst_n === 1'b1);
    forever begin
      while (expected_jobs.size() == 0 || start_masks.size() == 0) begin
        step();
      end
      job  = expected_jobs.pop_front();
      mask = start_masks.pop_front();
      check_job(job, mask);
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic settle();
    int waited;
    waited = 0;
    while ((expected_jobs.size() != 0 || job_active || descriptor_held) && waited < 20000) begin
      step();
      waited++;
    end
    wait_cycles(4);
    check(expected_jobs.size() == 0 && !job_active, "every job completes");
  endtask

  task automatic set_mask(input logic [7:0] mask);
    lane_enable = mask;
    step();
  endtask

  logic [15:0] next_tag = 16'h0100;

  function automatic logic [15:0] new_tag();
    next_tag = next_tag + 16'd1;
    return next_tag;
  endfunction

  initial begin : tests
    descriptor_t job;
    int          path_counts[6];
    logic [7:0]  masks[3];

    job_valid   = 1'b0;
    job_data    = '0;
    lane_enable = 8'hFF;
    reduce_done = 1'b0;
    result_sent = 1'b0;
    rst_n       = 1'b0;
    wait_cycles(6);
    check(!job_ready, "job_ready low in reset");
    rst_n = 1'b1;
    wait_cycles(2);
    check(job_ready, "job_ready high after reset");

    // Framing: stray beats, partial descriptors, wrong order
    job = make_job(new_tag(), 8, 1, random_seed(), 0);
    send_beat(job[1]);
    send_beat(job[2]);
    send_job(make_job(new_tag(), 8, 1, random_seed(), 0));
    job = make_job(new_tag(), 8, 1, random_seed(), 0);
    send_beat(job[0]);
    send_beat(job[1]);
    send_job(make_job(new_tag(), 16, 2, random_seed(), 1));
    job = make_job(new_tag(), 8, 1, random_seed(), 0);
    send_beat(job[0]);
    send_beat(job[2]);
    send_beat(job[3]);
    send_job(make_job(new_tag(), 3, 1, random_seed(), 0));
    job = make_job(new_tag(), 8, 1, random_seed(), 0);
    send_beat(job[0]);
    send_beat(job[1]);
    send_beat(job[1]);
    send_beat(job[2]);
    send_beat(job[3]);
    send_job(make_job(new_tag(), 5, 1, random_seed(), 1));
    settle();
    check(framing_seen == framing_expected, $sformatf("framing errors %0d, expected %0d", framing_seen, framing_expected));
    check(framing_expected == 8, "framing sequence covers eight errors");

    // Every reject reason
    send_job(make_job(new_tag(), 0, 1, random_seed(), 0));
    send_job(make_job(new_tag(), 8193, 1, random_seed(), 0));
    send_job(make_job(new_tag(), 16383, 1, random_seed(), 0));
    send_job(make_job(new_tag(), 8, 0, random_seed(), 0));
    send_job(make_job(new_tag(), 8, 1, random_seed(), 2));
    send_job(make_job(new_tag(), 8, 1, random_seed(), 15));
    send_job(make_job(new_tag(), 0, 0, random_seed(), 7));
    send_job(make_job(new_tag(), 8, 65535, random_seed(), 1));
    settle();
    set_mask(8'h01);
    send_job(make_job(new_tag(), 1025, 1, random_seed(), 0));
    send_job(make_job(new_tag(), 1024, 1, random_seed(), 0));
    settle();
    set_mask(8'h00);
    send_job(make_job(new_tag(), 1, 1, random_seed(), 0));
    send_job(make_job(new_tag(), 0, 1, random_seed(), 0));
    settle();

    // Path split
    path_counts = '{1, 7, 8, 7168, 7169, 8192};
    masks       = '{8'hFF, 8'h7F, 8'h01};
    foreach (masks[m]) begin
      set_mask(masks[m]);
      foreach (path_counts[p]) begin
        send_job(make_job(new_tag(), path_counts[p], 3, random_seed(), 0));
      end
      settle();
    end
    foreach (path_counts[p]) begin
      set_mask(8'($urandom_range(1, 255)));
      send_job(make_job(new_tag(), path_counts[p], 3, random_seed(), 1));
      settle();
    end

    // Back to back, with the mask changing while jobs wait
    gap_limit = 0;
    for (int round = 0; round < 40; round++) begin
      if ($urandom_range(0, 3) == 0) begin
        lane_enable = 8'($urandom);
      end
      send_job(make_job(new_tag(), $urandom_range(0, 8200), $urandom_range(0, 4), random_seed(), $urandom_range(0, 2)));
    end
    settle();

    // Random gaps and junk beats between descriptors
    gap_limit = 4;
    for (int round = 0; round < 40; round++) begin
      lane_enable = ($urandom_range(0, 5) == 0) ? 8'd0 : 8'($urandom);
      if ($urandom_range(0, 4) == 0) begin
        job = make_job(new_tag(), 8, 1, random_seed(), 0);
        send_beat(job[$urandom_range(0, 3)]);
      end
      send_job(make_job(new_tag(), $urandom_range(1, 8192), $urandom_range(1, 3), random_seed(), $urandom_range(0, 1)));
    end
    settle();
    check(framing_seen == framing_expected, $sformatf("framing errors %0d, expected %0d", framing_seen, framing_expected));
    check(expected_jobs.size() == 0 && forms.size() == 0 && beats.size() == 0, "nothing left over");

    $display("job_seq_tb: %0d jobs, %0d rejected, %0d framing errors", jobs_checked, jobs_rejected, framing_seen);
    $display("job_seq_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && jobs_checked > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
