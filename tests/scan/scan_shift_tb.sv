// ----------------------------------------------------------------------------
// scan_shift_tb.sv   Known patterns shifted through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD       = 10.0;
  localparam int  EXTRA_CYCLES = 256;
  localparam int  REPORT_LIMIT = 5;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = !clk;

`ifdef SCAN_TOP
  mce_top dut (
    .core_clk     (clk),
    .core_rst_n   (1'b1),
    .reg_clk      (clk),
    .reg_rst_n    (1'b1),
    .job_valid    (1'b0),
    .job_data     (256'd0),
    .job_ready    (),
    .result_valid (),
    .result_last  (),
    .result_data  (),
    .result_ready (1'b0),
    .csr_req      (1'b0),
    .csr_write    (1'b0),
    .csr_addr     (16'd0),
    .csr_wdata    (32'd0),
    .csr_ack      (),
    .csr_rdata    (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  mce_lane dut (
    .core_clk     (clk),
    .core_rst_n   (1'b1),
    .lane_index   (3'd0),
    .bcast_valid  (1'b0),
    .bcast_select (8'd0),
    .bcast_kind   (3'd0),
    .bcast_data   (256'd0),
    .reduce_valid (),
    .reduce_data  (),
    .lane_busy    (),
    .lane_error   (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];

  // Bit c of a chain's pattern enters before edge c + 1 and must appear at
  // scan_out after edge c + length, inverted when the chain inverts.
  initial begin
    int traced;
    int seed;
    int longest;
    int cycles;
    int failures;

    failures = 0;
    longest = 0;
    if (!$value$plusargs("chains=%d", traced) || traced != CHAINS) begin
      $display("SCAN the netlist's chain count is not %0d", CHAINS);
      $display("SCAN FAIL");
      $error("chain count");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", k), value)) begin
        $display("SCAN no length for chain %0d", k);
        $display("SCAN FAIL");
        $error("chain length");
        $finish;
      end
      invert[k] = value[0];
      if (length[k] > longest) longest = length[k];
    end

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycles = longest + EXTRA_CYCLES;
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = new[cycles];
      for (int c = 0; c < cycles; c++) pattern[k][c] = $urandom_range(1);
      scan_in[k] = pattern[k][0];
    end

    for (int c = 1; c < cycles; c++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (c >= length[k]) begin
          logic expected;
          expected = pattern[k][c - length[k]] ^ invert[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (mismatches[k] <= REPORT_LIMIT) begin
              $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", k, c, scan_out[k], expected);
            end
          end
        end
        scan_in[k] = pattern[k][c];
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d: %0d cells, %0d bits compared, %0d wrong",
               k, length[k], compared[k], mismatches[k]);
      if (mismatches[k] != 0 || compared[k] == 0) failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d chains shift wrong", failures);
    end
    $finish;
  end

endmodule
