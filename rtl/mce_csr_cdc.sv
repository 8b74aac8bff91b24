// ----------------------------------------------------------------------------
// mce_csr_cdc.sv   Register access crossing to the core clock
// ----------------------------------------------------------------------------

module mce_csr_cdc (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        launch,
  input  logic        launch_write,
  input  logic [3:0]  launch_index,
  input  logic [7:0]  launch_wdata,
  output logic        ready,
  output logic        done,
  output logic        aborted,
  output logic [31:0] read_data,
  output logic        core_in_reset,

  output logic        access_valid,
  output logic        access_write,
  output logic [3:0]  access_index,
  output logic [7:0]  access_wdata,
  input  logic [31:0] access_rdata
);

  logic        request_q;
  logic        acknowledge_q;
  logic [31:0] read_hold_q;

  // ==========================================================================
  // Register side
  // ==========================================================================

  // These synchronizers have no reset, so that their outputs show the other
  // domain even while this one is in reset.
  logic        acknowledge_sync;
  logic        core_running_sync;
  logic        write_q;
  logic [3:0]  index_q;
  logic [7:0]  wdata_q;
  logic        done_q;
  logic        aborted_q;
  logic [31:0] read_data_q;

  mce_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .in_async (acknowledge_q),
    .out_sync (acknowledge_sync)
  );

  mce_sync u_core_running_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .in_async (core_rst_n),
    .out_sync (core_running_sync)
  );

  // Held stable from launch until the request drops
  always_ff @(posedge reg_clk) begin
    if (launch) begin
      write_q <= launch_write;
      index_q <= launch_index;
      wdata_q <= launch_wdata;
    end
  end

  // A core reset during the access ends it with no acknowledge to wait for
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
      done_q    <= 1'b0;
      aborted_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (launch) begin
        request_q <= 1'b1;
      end else if (request_q && acknowledge_sync) begin
        request_q <= 1'b0;
        done_q    <= 1'b1;
        aborted_q <= 1'b0;
      end else if (request_q && !core_running_sync) begin
        request_q <= 1'b0;
        done_q    <= 1'b1;
        aborted_q <= 1'b1;
      end
    end
  end

  // Read data is taken only once the acknowledge has been synchronized
  always_ff @(posedge reg_clk) begin
    if (request_q && acknowledge_sync) begin
      read_data_q <= read_hold_q;
    end
  end

  assign ready         = !request_q & !acknowledge_sync;
  assign done          = done_q;
  assign aborted       = aborted_q;
  assign read_data     = read_data_q;
  assign core_in_reset = !core_running_sync;

  // ==========================================================================
  // Core side
  // ==========================================================================

  // After its own reset the core side waits to see the request low, so a
  // request left over from before the reset is never served.
  logic request_sync;
  logic request_seen_low_q;

  mce_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .in_async (request_q),
    .out_sync (request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_seen_low_q <= 1'b0;
      acknowledge_q      <= 1'b0;
    end else begin
      if (!request_sync) begin
        request_seen_low_q <= 1'b1;
      end
      if (access_valid) begin
        acknowledge_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // Kept through a core reset, because the register side may still be
  // taking it
  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      read_hold_q <= access_rdata;
    end
  end

  assign access_valid = request_sync & request_seen_low_q & !acknowledge_q;
  assign access_write = write_q;
  assign access_index = index_q;
  assign access_wdata = wdata_q;

endmodule
