// ----------------------------------------------------------------------------
// xcheck_top_tb.sv   Engine outputs known after reset from X
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_top_tb;

  localparam real CORE_PERIOD       = 1.25;
  localparam real REG_PERIOD        = 10.0;
  localparam int  CORE_RESET_CYCLES = 40;
  localparam int  CORE_RESET_REG    = 4;
  localparam int  REG_RESET_CYCLES  = 8;
  localparam int  IDLE_CYCLES       = 400;
  localparam int  REPORT_LIMIT      = 10;

  // ==========================================================================
  // Engine with idle inputs
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         job_ready;
  logic         result_valid;
  logic         result_last;
  logic [127:0] result_data;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [16:0]  scan_out;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(REG_PERIOD / 2)  reg_clk  = !reg_clk;

  mce_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .job_valid    (1'b0),
    .job_data     (256'd0),
    .job_ready    (job_ready),
    .result_valid (result_valid),
    .result_last  (result_last),
    .result_data  (result_data),
    .result_ready (1'b1),
    .csr_req      (1'b0),
    .csr_write    (1'b0),
    .csr_addr     (16'd0),
    .csr_wdata    (32'd0),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .scan_en      (1'b0),
    .scan_in      (17'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int failures = 0;

  task automatic flag(input string what);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("XCHECK %0t ps: %s", $realtime, what);
    end
  endtask

  task automatic check_core();
    if ($isunknown(job_ready))    flag("job_ready unknown");
    if ($isunknown(result_valid)) flag("result_valid unknown");
    if ($isunknown(result_last))  flag("result_last unknown");
    if (result_valid === 1'b1 && $isunknown(result_data)) flag("result_data unknown while result_valid");
  endtask

  task automatic check_register_port();
    if ($isunknown(csr_ack)) flag("csr_ack unknown");
    if (csr_ack === 1'b1 && $isunknown(csr_rdata)) flag("csr_rdata unknown while csr_ack");
  endtask

  // ==========================================================================
  // Resets at their minimum length
  // ==========================================================================

  logic core_released = 1'b0;
  logic reg_released = 1'b0;

  // The core reset must cover both its core_clk and its reg_clk counts
  initial begin
    fork
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      repeat (CORE_RESET_REG) @(posedge reg_clk);
    join
    #(CORE_PERIOD / 4) core_rst_n = 1'b1;
    core_released = 1'b1;
    $display("XCHECK core reset released at %0t ps", $realtime);
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(REG_PERIOD / 4) reg_rst_n = 1'b1;
    reg_released = 1'b1;
    $display("XCHECK register reset released at %0t ps", $realtime);
  end

  // ==========================================================================
  // Idle run
  // ==========================================================================

  always @(negedge core_clk) begin
    if (core_released) check_core();
  end

  always @(negedge reg_clk) begin
    if (reg_released) check_register_port();
  end

  initial begin
    string vcd_file;

    wait (core_released && reg_released);
    repeat (IDLE_CYCLES) @(negedge core_clk);

    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
      #(CORE_PERIOD / 8);
      $dumpflush;
    end

    $display("XCHECK %0d unknown outputs in %0d idle core cycles", failures, IDLE_CYCLES);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("engine outputs unknown after reset");
    end
    $finish;
  end

endmodule
