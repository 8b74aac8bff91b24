// ----------------------------------------------------------------------------
// mce_top.sv   Magdalena-MCE engine with eight lanes
// ----------------------------------------------------------------------------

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

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The register behind the synchronizer resets the top logic and every lane
  logic core_reset_sync;
  logic core_rst_q;
  logic reg_rst_sync;

  mce_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .in_async (core_rst_n),
    .out_sync (core_reset_sync)
  );

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_reset_sync;
  end

  mce_sync u_reg_reset_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .in_async (reg_rst_n),
    .out_sync (reg_rst_sync)
  );

  // ==========================================================================
  // Job sequencer
  // ==========================================================================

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

  mce_job_seq u_job_seq (
    .core_clk        (core_clk),
    .rst_n           (core_rst_q),
    .scan_en         (scan_en),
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

  // ==========================================================================
  // Broadcast and seeds
  // ==========================================================================

  logic         seed_load;
  logic         seed_step;
  logic [31:0]  seed_word;
  logic         south_valid;
  logic [7:0]   south_select;
  logic [2:0]   south_kind;
  logic [255:0] south_data;
  logic         north_valid;
  logic [7:0]   north_select;
  logic [2:0]   north_kind;
  logic [255:0] north_data;

  mce_seed u_seed (
    .core_clk (core_clk),
    .rst_n    (core_rst_q),
    .scan_en  (scan_en),
    .load     (seed_load),
    .step     (seed_step),
    .seed     (slot_data[0][111:48]),
    .word     (seed_word)
  );

  mce_bcast u_bcast (
    .core_clk     (core_clk),
    .rst_n        (core_rst_q),
    .scan_en      (scan_en),
    .start        (bcast_start),
    .take_mask    (take_mask),
    .lane_paths   (lane_paths),
    .slot_data    (slot_data),
    .free         (bcast_free),
    .done         (bcast_done),
    .seed_load    (seed_load),
    .seed_step    (seed_step),
    .seed_word    (seed_word),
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
  // Lanes
  // ==========================================================================

  logic [7:0]          reduce_valid;
  logic [7:0][127:0]   reduce_data;
  logic [7:0]          lane_busy;
  logic [7:0]          lane_error;
  logic [7:0][3:0]     lane_scan_out;

  // South row lanes 0 to 3, north row lanes 4 to 7
  mce_lane u_lane0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_q),
    .lane_index   (3'd0),
    .bcast_valid  (south_valid),
    .bcast_select (south_select),
    .bcast_kind   (south_kind),
    .bcast_data   (south_data),
    .reduce_valid (reduce_valid[0]),
    .reduce_data  (reduce_data[0]),
    .lane_busy    (lane_busy[0]),
    .lane_error   (lane_error[0]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (lane_scan_out[0])
  );

  mce_lane u_lane1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_q),
    .lane_index   (3'd1),
    .bcast_valid  (south_valid),
    .bcast_select (south_select),
    .bcast_kind   (south_kind),
    .bcast_data   (south_data),
    .reduce_valid (reduce_valid[1]),
    .reduce_data  (reduce_data[1]),
    .lane_busy    (lane_busy[1]),
    .lane_error   (lane_error[1]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (lane_scan_out[1])
  );

  mce_lane u_lane2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_q),
    .lane_index   (3'd2),
    .bcast_valid  (south_valid),
    .bcast_select (south_select),
    .bcast_kind   (south_kind),
    .bcast_data   (south_data),
    .reduce_valid (reduce_valid[2]),
    .reduce_data  (reduce_data[2]),
    .lane_busy    (lane_busy[2]),
    .lane_error   (lane_error[2]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (lane_scan_out[2])
  );

  mce_lane u_lane3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_q),
    .lane_index   (3'd3),
    .bcast_valid  (south_valid),
    .bcast_select (south_select),
    .bcast_kind   (south_kind),
    .bcast_data   (south_data),
    .reduce_valid (reduce_valid[3]),
    .reduce_data  (reduce_data[3]),
    .lane_busy    (lane_busy[3]),
    .lane_error   (lane_error[3]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (lane_scan_out[3])
  );

  mce_lane u_lane4 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_q),
    .lane_index   (3'd4),
    .bcast_valid  (north_valid),
    .bcast_select (north_select),
    .bcast_kind   (north_kind),
    .bcast_data   (north_data),
    .reduce_valid (reduce_valid[4]),
    .reduce_data  (reduce_data[4]),
    .lane_busy    (lane_busy[4]),
    .lane_error   (lane_error[4]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (lane_scan_out[4])
  );

  mce_lane u_lane5 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_q),
    .lane_index   (3'd5),
    .bcast_valid  (north_valid),
    .bcast_select (north_select),
    .bcast_kind   (north_kind),
    .bcast_data   (north_data),
    .reduce_valid (reduce_valid[5]),
    .reduce_data  (reduce_data[5]),
    .lane_busy    (lane_busy[5]),
    .lane_error   (lane_error[5]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (lane_scan_out[5])
  );

  mce_lane u_lane6 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_q),
    .lane_index   (3'd6),
    .bcast_valid  (north_valid),
    .bcast_select (north_select),
    .bcast_kind   (north_kind),
    .bcast_data   (north_data),
    .reduce_valid (reduce_valid[6]),
    .reduce_data  (reduce_data[6]),
    .lane_busy    (lane_busy[6]),
    .lane_error   (lane_error[6]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (lane_scan_out[6])
  );

  mce_lane u_lane7 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_q),
    .lane_index   (3'd7),
    .bcast_valid  (north_valid),
    .bcast_select (north_select),
    .bcast_kind   (north_kind),
    .bcast_data   (north_data),
    .reduce_valid (reduce_valid[7]),
    .reduce_data  (reduce_data[7]),
    .lane_busy    (lane_busy[7]),
    .lane_error   (lane_error[7]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (lane_scan_out[7])
  );

  // ==========================================================================
  // Reduction and result
  // ==========================================================================

  logic [63:0] payoff_sum;
  logic [63:0] square_sum;
  logic [31:0] quad_count;
  logic [31:0] exp_count;
  logic [13:0] invalid_count;
  logic        payoff_saturated;
  logic        square_saturated;
  logic        martingale;
  logic [8:0]  result_flags;
  logic [31:0] result_quad;
  logic [31:0] result_exp;

  mce_reduce u_reduce (
    .core_clk         (core_clk),
    .rst_n            (core_rst_q),
    .scan_en          (scan_en),
    .job_start        (bcast_start),
    .take_mask        (take_mask),
    .reduce_valid     (reduce_valid),
    .reduce_data      (reduce_data),
    .reduce_done      (reduce_done),
    .payoff_sum       (payoff_sum),
    .square_sum       (square_sum),
    .quad_count       (quad_count),
    .exp_count        (exp_count),
    .invalid_count    (invalid_count),
    .payoff_saturated (payoff_saturated),
    .square_saturated (square_saturated),
    .martingale       (martingale)
  );

  mce_result u_result (
    .core_clk         (core_clk),
    .rst_n            (core_rst_q),
    .form             (form_result),
    .tag              (job_tag),
    .paths            (job_paths),
    .reject_flags     (reject_flags),
    .payoff_sum       (payoff_sum),
    .square_sum       (square_sum),
    .quad_count       (quad_count),
    .exp_count        (exp_count),
    .invalid_count    (invalid_count),
    .payoff_saturated (payoff_saturated),
    .square_saturated (square_saturated),
    .martingale       (martingale),
    .result_flags     (result_flags),
    .result_quad      (result_quad),
    .result_exp       (result_exp),
    .result_sent      (result_sent),
    .result_valid     (result_valid),
    .result_last      (result_last),
    .result_data      (result_data),
    .result_ready     (result_ready)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        launch;
  logic        launch_write;
  logic [3:0]  launch_index;
  logic [7:0]  launch_wdata;
  logic        launch_ready;
  logic        access_done;
  logic        access_aborted;
  logic [31:0] access_read_data;
  logic        core_in_reset;
  logic        access_valid;
  logic        access_write;
  logic [3:0]  access_index;
  logic [7:0]  access_wdata;
  logic [31:0] access_rdata;

  mce_csr u_csr (
    .reg_clk       (reg_clk),
    .rst_n         (reg_rst_sync),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr[15:2]),
    .csr_wdata     (csr_wdata[7:0]),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .launch        (launch),
    .launch_write  (launch_write),
    .launch_index  (launch_index),
    .launch_wdata  (launch_wdata),
    .ready         (launch_ready),
    .done          (access_done),
    .aborted       (access_aborted),
    .read_data     (access_read_data),
    .core_in_reset (core_in_reset)
  );

  mce_csr_cdc u_csr_cdc (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_sync),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_q),
    .launch        (launch),
    .launch_write  (launch_write),
    .launch_index  (launch_index),
    .launch_wdata  (launch_wdata),
    .ready         (launch_ready),
    .done          (access_done),
    .aborted       (access_aborted),
    .read_data     (access_read_data),
    .core_in_reset (core_in_reset),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_index  (access_index),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata)
  );

  mce_core_regs u_core_regs (
    .core_clk          (core_clk),
    .rst_n             (core_rst_q),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_index      (access_index),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .lane_enable       (lane_enable),
    .job_running       (job_running),
    .job_active        (job_active),
    .descriptor_held   (descriptor_held),
    .lane_busy         (lane_busy),
    .lane_error        (lane_error),
    .framing_error     (framing_error),
    .result_formed     (form_result),
    .result_rejected   (result_flags[0]),
    .result_saturated  (result_flags[5] | result_flags[6]),
    .result_martingale (result_flags[7]),
    .result_invalid    (result_flags[8]),
    .result_quad       (result_quad),
    .result_exp        (result_exp),
    .result_sent       (result_sent)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Tied off until scan insertion stitches the chains
  assign scan_out = 17'd0;

  // The low address bits and the high write bits have no register to go to
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, lane_scan_out, csr_addr[1:0], csr_wdata[31:8], result_flags[4:1]};

endmodule
