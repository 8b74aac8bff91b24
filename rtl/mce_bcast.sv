// ----------------------------------------------------------------------------
// mce_bcast.sv   Broadcast of job beats and seeds to the lanes
// ----------------------------------------------------------------------------

module mce_bcast (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               start,
  input  logic [7:0]         take_mask,
  input  logic [7:0][10:0]   lane_paths,
  input  logic [3:0][253:0]  slot_data,
  output logic               free,
  output logic               done,

  output logic               seed_load,
  output logic               seed_step,
  input  logic [31:0]        seed_word,

  output logic               south_valid,
  output logic [7:0]         south_select,
  output logic [2:0]         south_kind,
  output logic [255:0]       south_data,
  output logic               north_valid,
  output logic [7:0]         north_select,
  output logic [2:0]         north_kind,
  output logic [255:0]       north_data
);

  typedef enum logic [1:0] {
    IDLE,
    DESCRIPTOR,
    SEEDS,
    START
  } phase_t;

  localparam logic [2:0] KIND_SEED  = 3'd4;
  localparam logic [2:0] KIND_START = 3'd5;

  // ==========================================================================
  // Beat order
  // ==========================================================================

  phase_t     phase_q;
  logic [1:0] beat_q;
  logic [2:0] lane_q;
  logic [2:0] word_q;
  logic       last_word;

  assign last_word = word_q == 3'd5;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      beat_q  <= 2'd0;
      lane_q  <= 3'd0;
      word_q  <= 3'd0;
    end else begin
      case (phase_q)
        IDLE: begin
          if (start) begin
            phase_q <= DESCRIPTOR;
          end
          beat_q <= 2'd0;
          lane_q <= 3'd0;
          word_q <= 3'd0;
        end
        DESCRIPTOR: begin
          beat_q <= beat_q + 2'd1;
          if (beat_q == 2'd3) begin
            phase_q <= SEEDS;
          end
        end
        SEEDS: begin
          if (last_word) begin
            word_q <= 3'd0;
            lane_q <= lane_q + 3'd1;
            if (lane_q == 3'd7) begin
              phase_q <= START;
            end
          end else begin
            word_q <= word_q + 3'd1;
          end
        end
        START: begin
          phase_q <= IDLE;
        end
        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

  // Both come straight from state registers, ahead of the 64-bit add
  assign seed_load = (phase_q == DESCRIPTOR) & (beat_q == 2'd0);
  assign seed_step = phase_q == SEEDS;
  assign free      = (phase_q == DESCRIPTOR) & (beat_q == 2'd3);
  assign done      = phase_q == START;

  // ==========================================================================
  // Next beat
  // ==========================================================================

  logic         next_valid;
  logic [7:0]   next_select;
  logic [2:0]   next_kind;
  logic [255:0] next_data;
  logic [6:0]   slice_load;

  always_comb begin
    next_valid  = 1'b0;
    next_select = take_mask;
    next_kind   = KIND_START;
    next_data   = {2'(beat_q), slot_data[beat_q]};
    slice_load  = 7'd0;
    case (phase_q)
      DESCRIPTOR: begin
        next_valid = 1'b1;
        next_kind  = {1'b0, beat_q};
        slice_load = 7'h7F;
      end
      // One word a cycle into its slice, the path count with the first, and
      // valid with the last if the lane takes part
      SEEDS: begin
        next_valid    = last_word & take_mask[lane_q];
        next_select   = 8'd1 << lane_q;
        next_kind     = KIND_SEED;
        next_data     = {53'd0, lane_paths[lane_q], {6{seed_word}}};
        slice_load    = 7'd1 << word_q;
        slice_load[6] = word_q == 3'd0;
      end
      START: begin
        next_valid = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Row registers
  // ==========================================================================

  // Both rows load in the same cycle, so every lane sees a beat at once.
  // Row 0 is placed by the south lanes 0 to 3 and row 1 by the north lanes.
  logic [1:0]          row_valid_q;
  logic [1:0][7:0]     row_select_q;
  logic [1:0][2:0]     row_kind_q;
  logic [1:0][255:0]   row_data_q;

  for (genvar row = 0; row < 2; row++) begin : g_row
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        row_valid_q[row]  <= 1'b0;
        row_select_q[row] <= 8'd0;
        row_kind_q[row]   <= 3'd0;
      end else begin
        row_valid_q[row]  <= next_valid;
        row_select_q[row] <= next_select;
        row_kind_q[row]   <= next_kind;
      end
    end

    // Each slice has its own gate for the seed words
    for (genvar slice = 0; slice < 7; slice++) begin : g_slice
      localparam int LOW  = 32 * slice;
      localparam int HIGH = (slice == 6) ? 255 : 32 * slice + 31;

      logic            slice_clk;
      logic [HIGH:LOW] slice_q;

      mce_clock_gate u_slice_gate (
        .clk         (core_clk),
        .enable      (slice_load[slice] | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        slice_q <= next_data[HIGH:LOW];
      end

      assign row_data_q[row][HIGH:LOW] = slice_q;
    end
  end

  assign south_valid  = row_valid_q[0];
  assign south_select = row_select_q[0];
  assign south_kind   = row_kind_q[0];
  assign south_data   = row_data_q[0];
  assign north_valid  = row_valid_q[1];
  assign north_select = row_select_q[1];
  assign north_kind   = row_kind_q[1];
  assign north_data   = row_data_q[1];

endmodule
