// ----------------------------------------------------------------------------
// mce_core_regs.sv   Core-side registers, flags and counters
// ----------------------------------------------------------------------------

module mce_core_regs (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [3:0]  access_index,
  input  logic [7:0]  access_wdata,
  output logic [31:0] access_rdata,

  output logic [7:0]  lane_enable,
  input  logic        job_running,
  input  logic        job_active,
  input  logic        descriptor_held,
  input  logic [7:0]  lane_busy,
  input  logic [7:0]  lane_error,
  input  logic        framing_error,
  input  logic        result_formed,
  input  logic        result_rejected,
  input  logic        result_saturated,
  input  logic        result_martingale,
  input  logic        result_invalid,
  input  logic [31:0] result_quad,
  input  logic [31:0] result_exp,
  input  logic        result_sent
);

  localparam logic [3:0] LANE_ENABLE = 4'd1;
  localparam logic [3:0] STATUS      = 4'd2;
  localparam logic [3:0] ERROR       = 4'd3;
  localparam logic [3:0] JOBS        = 4'd4;
  localparam logic [3:0] STEPS_LO    = 4'd5;
  localparam logic [3:0] STEPS_HI    = 4'd6;
  localparam logic [3:0] CYCLES_LO   = 4'd7;
  localparam logic [3:0] CYCLES_HI   = 4'd8;

  logic write_enable;
  logic error_write;

  assign write_enable = access_valid & access_write;
  assign error_write  = write_enable & (access_index == ERROR);

  // ==========================================================================
  // Lane enable
  // ==========================================================================

  logic [7:0] lane_enable_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_enable_q <= 8'hFF;
    end else if (write_enable && (access_index == LANE_ENABLE)) begin
      lane_enable_q <= access_wdata[7:0];
    end
  end

  assign lane_enable = lane_enable_q;

  // ==========================================================================
  // Error flags
  // ==========================================================================

  // A flag raised in the cycle of a clearing write stays set
  logic [4:0] error_q;
  logic [4:0] error_raise;
  logic [4:0] error_clear;

  assign error_raise[0] = framing_error;
  assign error_raise[1] = result_formed & result_rejected;
  assign error_raise[2] = result_formed & result_martingale;
  assign error_raise[3] = result_formed & result_invalid;
  assign error_raise[4] = result_formed & result_saturated;
  assign error_clear    = error_write ? access_wdata[4:0] : 5'd0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error_q <= 5'd0;
    end else begin
      error_q <= (error_q & ~error_clear) | error_raise;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // The branch counts of a job add up to its path steps. Their sum is
  // registered first to keep two carry chains out of one cycle.
  logic [31:0] jobs_q;
  logic [63:0] steps_q;
  logic [63:0] cycles_q;
  logic [32:0] step_add_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      jobs_q     <= 32'd0;
      steps_q    <= 64'd0;
      cycles_q   <= 64'd0;
      step_add_q <= 33'd0;
    end else begin
      if (result_sent) begin
        jobs_q <= jobs_q + 32'd1;
      end
      if (result_formed) begin
        step_add_q <= {1'b0, result_quad} + {1'b0, result_exp};
      end else begin
        step_add_q <= 33'd0;
      end
      steps_q <= steps_q + 64'(step_add_q);
      if (job_running) begin
        cycles_q <= cycles_q + 64'd1;
      end
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  // Bit 16 of STATUS is answered on the register side, since the core side
  // never answers while in reset.
  always_comb begin
    case (access_index)
      LANE_ENABLE: access_rdata = {24'd0, lane_enable_q};
      STATUS:      access_rdata = {lane_error, 8'd0, lane_busy, 6'd0, descriptor_held, job_active};
      ERROR:       access_rdata = {27'd0, error_q};
      JOBS:        access_rdata = jobs_q;
      STEPS_LO:    access_rdata = steps_q[31:0];
      STEPS_HI:    access_rdata = steps_q[63:32];
      CYCLES_LO:   access_rdata = cycles_q[31:0];
      CYCLES_HI:   access_rdata = cycles_q[63:32];
      default:     access_rdata = 32'd0;
    endcase
  end

endmodule
