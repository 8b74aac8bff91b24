// ----------------------------------------------------------------------------
// mce_csr.sv   Register port on reg_clk
// ----------------------------------------------------------------------------

module mce_csr (
  input  logic        reg_clk,
  input  logic        rst_n,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:2] csr_addr,
  input  logic [7:0]  csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        launch,
  output logic        launch_write,
  output logic [3:0]  launch_index,
  output logic [7:0]  launch_wdata,
  input  logic        ready,
  input  logic        done,
  input  logic        aborted,
  input  logic [31:0] read_data,
  input  logic        core_in_reset
);

  localparam logic [31:0] ID_VALUE     = 32'h4D434531;
  localparam logic [31:0] STATUS_RESET = 32'h00010000;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic        is_id;
  logic        is_status;
  logic        is_core;
  logic [31:0] local_data;

  assign is_id     = csr_addr[15:2] == 14'd0;
  assign is_status = csr_addr[15:2] == 14'd2;
  assign is_core   = (csr_addr[15:6] == 10'd0) & (csr_addr[5:2] != 4'd0) & (csr_addr[5:2] <= 4'd8);

  // Answered here: ID, unmapped addresses, and everything while the core is
  // in reset
  always_comb begin
    if (is_id) begin
      local_data = ID_VALUE;
    end else if (is_status) begin
      local_data = STATUS_RESET;
    end else begin
      local_data = 32'd0;
    end
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // The host holds the request and its fields until csr_ack, so they are
  // read straight from the port for the whole access.
  logic        seen_low_q;
  logic        busy_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        request;
  logic        answer_local;

  // core_in_reset comes through a synchronizer and trails the core reset by
  // up to three cycles at either end. Accesses in that window are answered as
  // in reset, so a host polls STATUS bit 16 before writing after a reset.
  assign request      = rst_n & csr_req & seen_low_q & !busy_q & !ack_q;
  assign answer_local = request & (!is_core | core_in_reset);
  assign launch       = request & is_core & !core_in_reset & ready;

  // A request still held as the reset ends is served as the first after it
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      seen_low_q <= 1'b1;
      busy_q     <= 1'b0;
      ack_q      <= 1'b0;
      rdata_q    <= 32'd0;
    end else begin
      ack_q <= 1'b0;
      if (!csr_req) begin
        seen_low_q <= 1'b1;
      end else if (answer_local || launch) begin
        seen_low_q <= 1'b0;
      end
      if (launch) begin
        busy_q <= 1'b1;
      end
      if (answer_local) begin
        ack_q   <= 1'b1;
        rdata_q <= local_data;
      end else if (busy_q && done) begin
        busy_q  <= 1'b0;
        ack_q   <= 1'b1;
        rdata_q <= aborted ? local_data : read_data;
      end
    end
  end

  assign csr_ack      = ack_q;
  assign csr_rdata    = rdata_q;
  assign launch_write = csr_write;
  assign launch_index = csr_addr[5:2];
  assign launch_wdata = csr_wdata;

endmodule
