// ----------------------------------------------------------------------------
// fault_shell.sv   Engine shell that breaks port behaviour on request
// ----------------------------------------------------------------------------

// Stands in for mce_top around the real design, renamed mce_top_real, so the
// testbench can be seen to fail. +fault=N selects the fault, 0 for none.
module mce_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         job_valid,
  input  logic [255:0] job_data,
  output logic         job_ready,
  output logic         result_valid,
  output logic         result_last,
  output logic [127:0] result_data,
  input  logic         result_ready,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int SUM_BIT       = 1;
  localparam int QUAD_COUNT    = 2;
  localparam int MARTINGALE    = 3;
  localparam int VALID_GLITCH  = 4;
  localparam int LONG_ACK      = 5;
  localparam int READY_RESET   = 6;
  localparam int JOBS_PLUS_ONE = 7;
  localparam int NO_LAST       = 8;
  localparam int REJECT_TAG    = 9;
  localparam int RESET_STATUS  = 10;
  localparam int ERROR_LOST    = 11;
  localparam int ERROR_ORDER   = 12;
  localparam int ERROR_STICKY  = 13;

  int fault = 0;

  initial begin
    void'($value$plusargs("fault=%d", fault));
  end

  logic         real_job_ready;
  logic         real_result_valid;
  logic         real_result_last;
  logic [127:0] real_result_data;
  logic         real_csr_ack;
  logic [31:0]  real_csr_rdata;

  mce_top_real u_real (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .job_valid    (job_valid),
    .job_data     (job_data),
    .job_ready    (real_job_ready),
    .result_valid (real_result_valid),
    .result_last  (real_result_last),
    .result_data  (real_result_data),
    .result_ready (result_ready),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (real_csr_ack),
    .csr_rdata    (real_csr_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Fault state
  // ==========================================================================

  int         waiting_cycles = 0;
  logic       ack_delayed    = 1'b0;
  logic [7:0] errors_seen    = '0;
  wire        status_read    = csr_addr[15:2] == 14'd2;

  always @(posedge core_clk) begin
    waiting_cycles <= (real_result_valid && !result_ready) ? waiting_cycles + 1 : 0;
  end

  always @(posedge reg_clk) begin
    ack_delayed <= real_csr_ack;
  end

  // Lane error bits that a STATUS read has shown since the last core reset
  always @(posedge reg_clk) begin
    if (!core_rst_n) begin
      errors_seen <= '0;
    end else if (real_csr_ack && status_read) begin
      errors_seen <= errors_seen | real_csr_rdata[31:24];
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    job_ready    = real_job_ready;
    result_valid = real_result_valid;
    result_last  = real_result_last;
    result_data  = real_result_data;
    csr_ack      = real_csr_ack;
    csr_rdata    = real_csr_rdata;
    case (fault)
      SUM_BIT:       result_data[70] = real_result_data[70] ^ real_result_last;
      QUAD_COUNT:    result_data[64] = real_result_data[64] ^ !real_result_last;
      MARTINGALE:    result_data[39] = real_result_data[39] & real_result_last;
      VALID_GLITCH:  result_valid = real_result_valid && waiting_cycles != 3;
      LONG_ACK:      csr_ack = real_csr_ack | ack_delayed;
      READY_RESET:   job_ready = real_job_ready | !core_rst_n;
      JOBS_PLUS_ONE: csr_rdata = real_csr_rdata + 32'(csr_addr[15:2] == 14'd4);
      NO_LAST:       result_last = 1'b0;
      REJECT_TAG:    result_data[0] = real_result_data[0] ^ (!real_result_last && real_result_data[32]);
      RESET_STATUS:  csr_rdata = (real_csr_rdata == 32'h00010000) ? 32'd0 : real_csr_rdata;
      ERROR_LOST:    if (status_read) csr_rdata[31:24] = 8'd0;
      ERROR_ORDER:   if (status_read) csr_rdata[31:24] = {<<{real_csr_rdata[31:24]}};
      ERROR_STICKY:  if (status_read) csr_rdata[31:24] = real_csr_rdata[31:24] | errors_seen;
      default: ;
    endcase
  end

endmodule
