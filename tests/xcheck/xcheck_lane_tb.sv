// ----------------------------------------------------------------------------
// xcheck_lane_tb.sv   Lane outputs known after reset from X
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_lane_tb;

  localparam real CORE_PERIOD  = 1.25;
  localparam int  RESET_CYCLES = 40;
  localparam int  IDLE_CYCLES  = 400;
  localparam int  REPORT_LIMIT = 10;

  // ==========================================================================
  // Lane with idle inputs
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reduce_valid;
  logic [127:0] reduce_data;
  logic         lane_busy;
  logic         lane_error;
  logic [3:0]   scan_out;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  mce_lane dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lane_index   (3'd5),
    .bcast_valid  (1'b0),
    .bcast_select (8'd0),
    .bcast_kind   (3'd0),
    .bcast_data   (256'd0),
    .reduce_valid (reduce_valid),
    .reduce_data  (reduce_data),
    .lane_busy    (lane_busy),
    .lane_error   (lane_error),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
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

  task automatic check_outputs();
    if ($isunknown(reduce_valid)) flag("reduce_valid unknown");
    if ($isunknown(lane_busy))    flag("lane_busy unknown");
    if ($isunknown(lane_error))   flag("lane_error unknown");
    if (reduce_valid === 1'b1 && $isunknown(reduce_data)) flag("reduce_data unknown while reduce_valid");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The lane's reset comes from a top register, so it changes after an edge
  initial begin
    string vcd_file;

    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4) core_rst_n = 1'b1;
    $display("XCHECK reset released at %0t ps after %0d core_clk cycles", $realtime, RESET_CYCLES);

    repeat (IDLE_CYCLES) begin
      @(negedge core_clk);
      check_outputs();
    end

    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
      #(CORE_PERIOD / 8);
      $dumpflush;
    end

    $display("XCHECK %0d unknown outputs in %0d idle cycles", failures, IDLE_CYCLES);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("lane outputs unknown after reset");
    end
    $finish;
  end

endmodule
