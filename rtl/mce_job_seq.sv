// ----------------------------------------------------------------------------
// mce_job_seq.sv   Descriptor capture, job checks and path split
// ----------------------------------------------------------------------------

module mce_job_seq (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                job_valid,
  input  logic [255:0]        job_data,
  output logic                job_ready,

  input  logic [7:0]          lane_enable,
  output logic [3:0][253:0]   slot_data,
  output logic                bcast_start,
  input  logic                bcast_free,
  input  logic                bcast_done,
  output logic [7:0]          take_mask,
  output logic [7:0][10:0]    lane_paths,

  input  logic                reduce_done,
  output logic                form_result,
  output logic [15:0]         job_tag,
  output logic [13:0]         job_paths,
  output logic [4:0]          reject_flags,
  input  logic                result_sent,

  output logic                framing_error,
  output logic                job_running,
  output logic                job_active,
  output logic                descriptor_held
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    DIVIDE,
    LAUNCH,
    BROADCAST,
    RUN,
    RESULT
  } state_t;

  // ==========================================================================
  // Input boundary
  // ==========================================================================

  logic         accept;
  logic         input_clk;
  logic         input_valid_q;
  logic [255:0] input_data_q;
  logic         job_ready_q;

  assign accept = job_valid & job_ready_q;

  mce_clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (accept | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data_q <= job_data;
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic [1:0] input_index;
  logic       consume;
  logic       take_first;
  logic       take_next;
  logic       drop;
  logic       complete;
  logic [1:0] expected_q;
  logic [1:0] expected_next;
  logic       framing_error_q;

  assign input_index = input_data_q[255:254];
  assign consume     = input_valid_q & !descriptor_held;
  assign take_first  = consume & (input_index == 2'd0);
  assign take_next   = consume & (input_index != 2'd0) & (input_index == expected_q);
  assign drop        = consume & (input_index != 2'd0) & (input_index != expected_q);
  assign complete    = take_next & (input_index == 2'd3);

  // Expected index 0 means no descriptor is open, so any other index drops
  always_comb begin
    expected_next = expected_q;
    if (take_first) begin
      expected_next = 2'd1;
    end else if (take_next) begin
      expected_next = input_index + 2'd1;
    end else if (drop) begin
      expected_next = 2'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      expected_q      <= 2'd0;
      framing_error_q <= 1'b0;
    end else begin
      expected_q      <= expected_next;
      framing_error_q <= drop | (take_first & (expected_q != 2'd0));
    end
  end

  assign framing_error = framing_error_q;

  // ==========================================================================
  // Holding buffer
  // ==========================================================================

  // Beats 0 to 2 move on to their slots. Beat 3 stays in the boundary
  // register, which is the fourth slot until the broadcast has sent it.
  logic [2:0]          slot_load;
  logic [3:0][253:0]   slot_q;

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic         slot_clk;
    logic [253:0] beat_q;

    assign slot_load[slot] = (take_first | take_next) & (input_index == 2'(slot));

    mce_clock_gate u_slot_gate (
      .clk         (core_clk),
      .enable      (slot_load[slot] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      beat_q <= input_data_q[253:0];
    end

    assign slot_q[slot] = beat_q;
  end

  assign slot_q[3] = input_data_q[253:0];
  assign slot_data = slot_q;

  // The index of a beat is known only a cycle after it is taken. Once a beat
  // that may be beat 3 is taken, ready drops for a cycle so that it cannot
  // be overwritten, and stays low while the descriptor is held.
  logic release_buffer;
  logic buffer_full_q;
  logic buffer_full_next;

  assign buffer_full_next = complete | (buffer_full_q & !release_buffer);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      buffer_full_q <= 1'b0;
      job_ready_q   <= 1'b0;
    end else begin
      input_valid_q <= accept | buffer_full_next;
      buffer_full_q <= buffer_full_next;
      job_ready_q   <= !buffer_full_next & !(accept & (expected_next == 2'd3));
    end
  end

  assign job_ready       = job_ready_q;
  assign descriptor_held = buffer_full_q;

  // ==========================================================================
  // Job checks
  // ==========================================================================

  logic [13:0] header_paths;
  logic [15:0] header_steps;
  logic [3:0]  header_kind;
  logic [3:0]  enabled_count;
  logic [13:0] path_limit;
  logic [4:0]  header_reject;

  assign header_paths = slot_q[0][29:16];
  assign header_steps = slot_q[0][47:32];
  assign header_kind  = slot_q[0][115:112];

  always_comb begin
    enabled_count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      enabled_count = enabled_count + 4'(lane_enable[lane]);
    end
  end

  assign path_limit       = {enabled_count, 10'd0};
  assign header_reject[1] = (header_paths == 14'd0) | (header_paths > path_limit);
  assign header_reject[2] = header_steps == 16'd0;
  assign header_reject[3] = header_kind > 4'd1;
  assign header_reject[4] = enabled_count == 4'd0;
  assign header_reject[0] = |header_reject[4:1];

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  state_t      state_q;
  logic [7:0]  mask_q;
  logic [3:0]  count_q;
  logic [15:0] tag_q;
  logic [13:0] paths_q;
  logic [4:0]  reject_q;
  logic [7:0]  take_q;
  logic [13:0] quotient_q;
  logic [2:0]  remainder_q;
  logic [3:0]  divide_step_q;

  logic [7:0][3:0] rank;
  logic [7:0]      take;
  logic [3:0]      partial;
  logic            fits;
  logic [2:0]      reduced;

  // Rank of each lane among the enabled ones
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      rank[lane] = 4'd0;
      for (int lower = 0; lower < lane; lower++) begin
        rank[lane] = rank[lane] + 4'(mask_q[lower]);
      end
      take[lane] = mask_q[lane] & (14'(rank[lane]) < paths_q);
    end
  end

  // Restoring division of the path count by the enabled lane count
  assign partial = {remainder_q, quotient_q[13]};
  assign fits    = partial >= count_q;
  assign reduced = partial[2:0] - count_q[2:0];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (buffer_full_q) begin
            state_q <= CHECK;
          end
        end
        CHECK: begin
          if (reject_q[0]) begin
            state_q <= RESULT;
          end else begin
            state_q <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (divide_step_q == 4'd13) begin
            state_q <= LAUNCH;
          end
        end
        LAUNCH: begin
          state_q <= BROADCAST;
        end
        BROADCAST: begin
          if (bcast_done) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          if (reduce_done) begin
            state_q <= RESULT;
          end
        end
        RESULT: begin
          if (result_sent) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Job fields, taken as the job starts
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mask_q   <= 8'd0;
      count_q  <= 4'd0;
      tag_q    <= 16'd0;
      paths_q  <= 14'd0;
      reject_q <= 5'd0;
    end else if ((state_q == IDLE) && buffer_full_q) begin
      mask_q   <= lane_enable;
      count_q  <= enabled_count;
      tag_q    <= slot_q[0][15:0];
      paths_q  <= header_paths;
      reject_q <= header_reject;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      take_q        <= 8'd0;
      quotient_q    <= 14'd0;
      remainder_q   <= 3'd0;
      divide_step_q <= 4'd0;
    end else if (state_q == CHECK) begin
      take_q        <= take;
      quotient_q    <= paths_q;
      remainder_q   <= 3'd0;
      divide_step_q <= 4'd0;
    end else if (state_q == DIVIDE) begin
      quotient_q    <= {quotient_q[12:0], fits};
      remainder_q   <= fits ? reduced : partial[2:0];
      divide_step_q <= divide_step_q + 4'd1;
    end
  end

  // ==========================================================================
  // Path split
  // ==========================================================================

  // Lane of rank j gets ceil((paths - j) / n), which is q + 1 below rank r
  logic [10:0] share;
  logic [10:0] share_plus;

  assign share      = quotient_q[10:0];
  assign share_plus = share + 11'd1;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!take_q[lane]) begin
        lane_paths[lane] = 11'd0;
      end else if (rank[lane] < {1'b0, remainder_q}) begin
        lane_paths[lane] = share_plus;
      end else begin
        lane_paths[lane] = share;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign release_buffer = ((state_q == CHECK) & reject_q[0]) | ((state_q == BROADCAST) & bcast_free);
  assign bcast_start    = state_q == LAUNCH;
  assign form_result    = ((state_q == CHECK) & reject_q[0]) | ((state_q == RUN) & reduce_done);
  assign take_mask      = take_q;
  assign job_tag        = tag_q;
  assign job_paths      = paths_q;
  assign reject_flags   = reject_q;
  assign job_active     = state_q != IDLE;
  assign job_running    = (state_q != IDLE) & (state_q != RESULT);

endmodule
