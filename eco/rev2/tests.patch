--- a/tb/mce_tb_pkg.sv
+++ b/tb/mce_tb_pkg.sv
@@ -21,8 +21,9 @@
   localparam logic [15:0] ADDR_CYCLES_LO   = 16'h001C;
   localparam logic [15:0] ADDR_CYCLES_HI   = 16'h0020;
 
-  localparam logic [31:0] ID_VALUE         = 32'h4D434531;
+  localparam logic [31:0] ID_VALUE         = 32'h4D434532;
   localparam logic [31:0] STATUS_IN_RESET  = 32'h00010000;
+  localparam logic [7:0]  LANES_AT_RESET   = 8'h00;
 
   localparam int FLAG_REJECTED    = 0;
   localparam int FLAG_PATHS       = 1;
--- a/tb/mce_top_tb.sv
+++ b/tb/mce_top_tb.sv
@@ -278,7 +278,7 @@
   logic [127:0] first_beat;
 
   // Engine state that the registers should show
-  logic [7:0]   lane_enable_model = 8'hFF;
+  logic [7:0]   lane_enable_model = LANES_AT_RESET;
   logic [4:0]   error_model       = '0;
   logic [7:0]   lane_error_model  = '0;
   int           jobs_model        = 0;
@@ -369,7 +369,7 @@
       lane_error_model  = '0;
       jobs_model        = 0;
       steps_model       = 0;
-      lane_enable_model = 8'hFF;
+      lane_enable_model = LANES_AT_RESET;
     end else if (core_reset_acted) begin
       if (job_valid && job_ready) begin
         take_job_beat(job_data);
@@ -534,6 +534,27 @@
     csr_write_reg(ADDR_LANE_ENABLE, {24'd0, mask});
   endtask
 
+  // A write is dropped while the register side still sees the core in reset
+  task automatic wait_core_running();
+    logic [31:0] value;
+    int          polls;
+    polls = 0;
+    do begin
+      csr_read(ADDR_STATUS, value);
+      polls++;
+    end while (value[16] && polls < 20);
+    if (value[16]) begin
+      report_error("STATUS still shows the core in reset");
+    end
+  endtask
+
+  // After a core reset no lane takes a job until firmware writes the mask
+  task automatic enable_lanes(input logic [7:0] mask, input string what);
+    wait_core_running();
+    csr_expect(ADDR_LANE_ENABLE, {24'd0, LANES_AT_RESET}, what);
+    csr_write_reg(ADDR_LANE_ENABLE, {24'd0, mask});
+  endtask
+
   // ==========================================================================
   // Sequencing helpers
   // ==========================================================================
@@ -621,6 +642,16 @@
     @(posedge reg_clk);
   endtask
 
+  // The boot accesses draw from the stimulus generator, and its state is put
+  // back after them. A seed then gives the jobs of release 1.2, and the
+  // workload figure stays comparable.
+  task automatic boot();
+    logic [63:0] state;
+    state = mce_tb_pkg::random_state;
+    enable_lanes(8'hFF, "LANE_ENABLE after both resets");
+    mce_tb_pkg::random_state = state;
+  endtask
+
   task automatic run_job(input job_spec_t spec);
     send_job(build_descriptor(spec));
   endtask
@@ -1341,6 +1372,7 @@
 
   task automatic test_core_reset();
     descriptor_t beats;
+    job_spec_t   spec;
     logic [31:0] value;
     logic [15:0] counters [5];
 
@@ -1351,6 +1383,7 @@
     wait (beat_queue.size() == 0);
     wait_core(6);
     pulse_core_reset(40);
+    enable_lanes(8'hFF, "LANE_ENABLE after a reset between job beats");
     run_job(small_job(4, 16, 2));
     wait_idle(20000);
     check_registers_idle("after a reset between job beats");
@@ -1368,6 +1401,7 @@
     end
     pulse_core_reset(40 + random_below(8));
     ready_mode = READY_ALWAYS;
+    enable_lanes(8'hFF, "LANE_ENABLE after a reset between result beats");
     run_job(small_job(4, 16, 2));
     wait_idle(20000);
     check_registers_idle("after a reset between result beats");
@@ -1397,6 +1431,7 @@
     // Every counter read in the first cycle after a reset
     counters = '{ADDR_JOBS, ADDR_STEPS_LO, ADDR_STEPS_HI, ADDR_CYCLES_LO, ADDR_CYCLES_HI};
     foreach (counters[i]) begin
+      enable_lanes(8'hFF, "LANE_ENABLE after a core reset");
       run_job(small_job(4, 12, 2));
       wait_idle(20000);
       pulse_core_reset(40 + random_below(40));
@@ -1404,14 +1439,37 @@
     end
     read_first_after_release(ADDR_ERROR, 32'd0, "ERROR after a core reset");
 
-    // A job in the first core cycle after the release, led by a stray beat
+    // A job in the first core cycle after the release, led by a stray beat.
+    // It is rejected, because no lane is enabled before the mask write.
     assert_core_reset();
     hold_core_reset(40);
     release_core_reset();
     send_beat(stray_beat(3));
-    run_job(small_job(4, 16, 2));
+    spec = small_job(4, 16, 2);
+    run_job(spec);
     wait_idle(20000);
-    check_registers_idle("after a job started at the release");
+    expect_flags(spec.tag, 16'h0013, 16'hFFEC, "job ahead of the mask write");
+    csr_expect(ADDR_ERROR, 32'h00000003, "ERROR after a job ahead of the mask write");
+    csr_expect(ADDR_JOBS, 32'd1, "JOBS after a job ahead of the mask write");
+    check_registers_idle("after a job ahead of the mask write");
+
+    // A job in the first core cycle after the mask write is acknowledged.
+    // The bench takes the new mask at the acknowledge, because the job's
+    // last beat arrives before the write task returns.
+    spec = small_job(16, 40, 3);
+    fork
+      csr_write_reg(ADDR_LANE_ENABLE, 32'h000000FF);
+      begin
+        do begin
+          @(posedge reg_clk);
+        end while (!csr_ack);
+        lane_enable_model = 8'hFF;
+        run_job(spec);
+      end
+    join
+    wait_idle(20000);
+    expect_flags(spec.tag, 16'h0000, 16'h001F, "job at the mask write acknowledge");
+    check_registers_idle("after a job at the mask write acknowledge");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1514,6 +1572,7 @@
       if (value != 32'd0 && value != STATUS_IN_RESET) begin
         report_error($sformatf("STATUS %08h after both resets", value));
       end
+      enable_lanes(8'hE7, "LANE_ENABLE after both resets");
       run_job(small_job(4, 30, 3));
       wait_idle(20000);
       check_registers_idle("after both resets");
@@ -1529,6 +1588,7 @@
     release_core_reset();
     @(posedge reg_clk);
     csr_expect(ADDR_JOBS, 32'd0, "JOBS after nested resets");
+    enable_lanes(8'hFF, "LANE_ENABLE after nested resets");
     run_job(small_job(4, 30, 3));
     wait_idle(20000);
     check_registers_idle("after nested resets");
@@ -1599,12 +1659,13 @@
           end
           lane_enable_model = value[7:0];
         end else begin
-          // The register side may still see the core in reset
-          if (value != 32'h000000FF && value != 32'd0) begin
+          // Zero both at reset and while the register side still sees the
+          // core in reset
+          if (value != 32'd0) begin
             report_error($sformatf("LANE_ENABLE %08h just after a core reset", value));
           end
           wait_reg(6);
-          csr_expect(ADDR_LANE_ENABLE, 32'h000000FF, "LANE_ENABLE after a core reset");
+          csr_expect(ADDR_LANE_ENABLE, {24'd0, LANES_AT_RESET}, "LANE_ENABLE after a core reset");
         end
       end
     end
@@ -1622,6 +1683,7 @@
   task automatic test_random();
     logic [31:0] value;
     logic [31:0] jobs_seen;
+    logic [7:0]  mask;
     int          choice;
 
     jobs_seen = 0;
@@ -1636,9 +1698,11 @@
         set_lane_enable((random_below(6) == 0) ? 8'h00 : 8'(random32()));
         jobs_seen = 32'(jobs_model);
       end else if (choice < 20) begin
+        mask = lane_enable_model;
         send_mixed_jobs(3);
         wait_core(random_range(10, 600));
         pulse_core_reset(random_range(40, 90));
+        enable_lanes(mask, "LANE_ENABLE after a core reset in traffic");
         jobs_seen = 0;
       end else if (choice < 28) begin
         send_mixed_jobs(3);
@@ -1770,6 +1834,7 @@
     join_none
 
     initial_reset();
+    boot();
     run_test(test_name);
     wait_idle(400000);
 
--- a/tests/unit/csr_tb.sv
+++ b/tests/unit/csr_tb.sv
@@ -14,8 +14,9 @@
   localparam logic [15:0] CYCLES_LO   = 16'h001C;
   localparam logic [15:0] CYCLES_HI   = 16'h0020;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4D434531;
+  localparam logic [31:0] ID_VALUE     = 32'h4D434532;
   localparam logic [31:0] STATUS_RESET = 32'h00010000;
+  localparam logic [7:0]  LANES_RESET  = 8'h00;
 
   logic        core_clk;
   logic        reg_clk;
@@ -297,7 +298,7 @@
   // Engine events and the register model
   // ==========================================================================
 
-  logic [7:0]  model_lanes = 8'hFF;
+  logic [7:0]  model_lanes = LANES_RESET;
   logic [4:0]  model_error = 5'd0;
   logic [31:0] model_jobs = 32'd0;
   logic [63:0] model_steps = 64'd0;
@@ -362,7 +363,7 @@
   endtask
 
   task automatic reset_model();
-    model_lanes  = 8'hFF;
+    model_lanes  = LANES_RESET;
     model_error  = 5'd0;
     model_jobs   = 32'd0;
     model_steps  = 64'd0;
@@ -575,8 +576,9 @@
       write(LANE_ENABLE, 32'h00000033);
       core_reset(48);
       repeat (round) core_step();
+      // Zero whether it is answered as in reset or from the core side
       read(LANE_ENABLE, rdata);
-      check(rdata == 32'h000000FF || rdata == 32'd0, $sformatf("read just after a core reset gives %h", rdata));
+      check(rdata == {24'd0, LANES_RESET}, $sformatf("read just after a core reset gives %h", rdata));
       reset_model();
       wait_core_running();
       check_model("first access after a core reset");
@@ -613,7 +615,8 @@
       end
       repeat (round % 3) reg_step();
       expect_read(JOBS, model_jobs, "first access after a register reset");
-      value = 8'($urandom);
+      expect_read(LANE_ENABLE, {24'd0, model_lanes}, "LANE_ENABLE kept through a register reset");
+      value = 8'($urandom_range(1, 255));
       write(LANE_ENABLE, {24'd0, value});
       model_lanes = value;
       check_model("after a register reset");
