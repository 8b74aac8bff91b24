// ----------------------------------------------------------------------------
// mce_tb_pkg.sv   Engine testbench types, stimulus and expectations
// ----------------------------------------------------------------------------

package mce_tb_pkg;

  // ==========================================================================
  // Types and constants
  // ==========================================================================

  typedef mce_model_pkg::descriptor_t descriptor_t;
  typedef mce_model_pkg::beat_pair_t  result_t;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_LANE_ENABLE = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_ERROR       = 16'h000C;
  localparam logic [15:0] ADDR_JOBS        = 16'h0010;
  localparam logic [15:0] ADDR_STEPS_LO    = 16'h0014;
  localparam logic [15:0] ADDR_STEPS_HI    = 16'h0018;
  localparam logic [15:0] ADDR_CYCLES_LO   = 16'h001C;
  localparam logic [15:0] ADDR_CYCLES_HI   = 16'h0020;

  localparam logic [31:0] ID_VALUE         = 32'h4D434531;
  localparam logic [31:0] STATUS_IN_RESET  = 32'h00010000;

  localparam int FLAG_REJECTED    = 0;
  localparam int FLAG_PATHS       = 1;
  localparam int FLAG_STEPS       = 2;
  localparam int FLAG_KIND        = 3;
  localparam int FLAG_NO_LANE     = 4;
  localparam int FLAG_SUM_SAT     = 5;
  localparam int FLAG_SQUARES_SAT = 6;
  localparam int FLAG_MARTINGALE  = 7;
  localparam int FLAG_INVALID     = 8;

  localparam int ERROR_FRAMING    = 0;
  localparam int ERROR_REJECTED   = 1;
  localparam int ERROR_MARTINGALE = 2;
  localparam int ERROR_INVALID    = 3;
  localparam int ERROR_SATURATED  = 4;

  // Host-side description of one job before the coefficients are derived
  typedef struct {
    logic [15:0] tag;
    int          paths;
    int          steps;
    logic [63:0] seed;
    int          kind;
    real         kappa;
    real         theta;
    real         xi;
    real         rho;
    real         rate;
    real         dt;
    real         spot;
    real         strike;
    real         v0;
    bit          normalize;
  } job_spec_t;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int error_count = 0;

  // The first $error ends a Verilator run, so the verdict line is printed
  // ahead of it and the run still carries a BENCH FAIL line.
  function automatic void report_error(input string message);
    if (error_count == 0) begin
      $display("BENCH FAIL");
    end
    error_count++;
    $error("%s", message);
  endfunction

  // ==========================================================================
  // Stimulus generator
  // ==========================================================================

  // xorshift64*, so the stimulus does not depend on the simulator's $urandom
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic void random_seed(input int seed, input string test);
    logic [63:0] mix;
    mix = 64'h9E3779B97F4A7C15 * (64'(seed) + 64'd1);
    for (int i = 0; i < test.len(); i++) begin
      mix = (mix ^ 64'(test[i])) * 64'h100000001B3;
    end
    random_state = (mix == 64'd0) ? 64'h2545F4914F6CDD1D : mix;
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic int random_below(input int limit);
    return (limit <= 1) ? 0 : int'(random32() % 32'(limit));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  function automatic descriptor_t build_descriptor(input job_spec_t spec);
    /*verilator no_inline_task*/
    real maturity;
    real y0;
    real strike;
    maturity = spec.steps * spec.dt;
    if (spec.normalize) begin
      y0     = $ln(spec.spot / spec.strike);
      strike = $exp(-spec.rate * maturity);
    end else begin
      y0     = $ln(spec.spot);
      strike = spec.strike * $exp(-spec.rate * maturity);
    end
    return mce_model_pkg::pack_descriptor(
             spec.tag, 14'(spec.paths), 16'(spec.steps), spec.seed, 4'(spec.kind),
             mce_model_pkg::real_to_fp32(strike), mce_model_pkg::real_to_fp32(y0),
             mce_model_pkg::real_to_fp32(spec.v0),
             mce_model_pkg::host_coefficients(spec.kappa, spec.theta, spec.xi, spec.rho, spec.dt));
  endfunction

  // Standard parameter set, ATM and normalized, mixed QE branches
  function automatic job_spec_t standard_job(input logic [15:0] tag,
                                             input int paths,
                                             input int steps);
    job_spec_t spec;
    spec.tag       = tag;
    spec.paths     = paths;
    spec.steps     = steps;
    spec.seed      = random64();
    spec.kind      = 0;
    spec.kappa     = 2.0;
    spec.theta     = 0.04;
    spec.xi        = 0.5;
    spec.rho       = -0.7;
    spec.rate      = 0.03;
    spec.dt        = 1.0 / real'(steps);
    spec.spot      = 100.0;
    spec.strike    = 100.0;
    spec.v0        = 0.04;
    spec.normalize = 1'b1;
    return spec;
  endfunction

  // ==========================================================================
  // Expectations
  // ==========================================================================

  function automatic int count_lanes(input logic [7:0] mask);
    /*verilator no_inline_task*/
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      count += mask[i];
    end
    return count;
  endfunction

  // Flags of Interface section 2.3 that reject a job
  function automatic logic [15:0] reject_flags(input descriptor_t beats,
                                               input logic [7:0] mask);
    /*verilator no_inline_task*/
    logic [15:0] flags;
    int lanes;
    int paths;
    lanes = count_lanes(mask);
    paths = int'(beats[0][29:16]);
    flags = '0;
    flags[FLAG_PATHS]   = (paths == 0) || (paths > 1024 * lanes);
    flags[FLAG_STEPS]   = beats[0][47:32] == 16'd0;
    flags[FLAG_KIND]    = beats[0][115:112] > 4'd1;
    flags[FLAG_NO_LANE] = lanes == 0;
    flags[FLAG_REJECTED] = |flags[4:1];
    return flags;
  endfunction

  function automatic result_t model_result(input descriptor_t beats, input logic [7:0] mask);
    /*verilator no_inline_task*/
    return mce_model_pkg::model_job(beats[0], beats[1], beats[2], beats[3], mask);
  endfunction

  // Lanes that receive a start: enabled and given at least one path
  function automatic logic [7:0] started_lanes(input descriptor_t beats, input logic [7:0] mask);
    /*verilator no_inline_task*/
    logic [7:0] started;
    int rank;
    started = '0;
    if (reject_flags(beats, mask)[FLAG_REJECTED]) begin
      return started;
    end
    rank = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (mask[lane]) begin
        started[lane] = rank < int'(beats[0][29:16]);
        rank++;
      end
    end
    return started;
  endfunction

  // Lanes whose lane_error is left high by the job. A result with no
  // saturation, martingale or invalid flag has no lane that raised one, so
  // the lanes are only modelled one by one for flagged results.
  function automatic logic [7:0] error_lanes(input descriptor_t beats, input logic [7:0] mask,
                                             input result_t expected);
    /*verilator no_inline_task*/
    mce_model_pkg::header_t header;
    result_t     lane_beats;
    logic [7:0]  started;
    logic [7:0]  raised;
    int unsigned count;
    int unsigned rank;
    started = started_lanes(beats, mask);
    raised  = '0;
    if (started == 8'd0 || (expected[0][47:32] & 16'h01E0) == 16'd0) begin
      return raised;
    end
    header = mce_model_pkg::decode_header(beats[0]);
    rank   = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (started[lane]) begin
        count = mce_model_pkg::lane_path_count(int'(header.paths), rank,
                                               32'(count_lanes(mask)));
        lane_beats = mce_model_pkg::model_lane(
                       header, mce_model_pkg::gather_coefficients(beats[1], beats[2], beats[3]),
                       mce_model_pkg::lane_seeds(header.seed, lane), count);
        raised[lane] = (lane_beats[1][82:80] != 3'd0) || (lane_beats[1][74:64] != 11'd0);
      end
      rank += int'(mask[lane]);
    end
    return raised;
  endfunction

  function automatic result_t rejected_result(input descriptor_t beats,
                                              input logic [15:0] flags);
    /*verilator no_inline_task*/
    result_t result;
    result = '0;
    result[0][15:0]  = beats[0][15:0];
    result[0][29:16] = beats[0][29:16];
    result[0][47:32] = flags;
    return result;
  endfunction

  // Checks that hold for any accepted job, whatever the arithmetic gives.
  // Returns an empty string when the result is consistent.
  function automatic string structure_problem(input descriptor_t beats,
                                              input result_t result);
    /*verilator no_inline_task*/
    logic [15:0] flags;
    longint      path_steps;
    int          invalid;
    flags      = result[0][47:32];
    invalid    = int'(result[0][61:48]);
    path_steps = longint'(beats[0][29:16]) * longint'(beats[0][47:32]);
    if (result[0][15:0] != beats[0][15:0]) return "tag differs";
    if (result[0][29:16] != beats[0][29:16]) return "path count differs";
    if (result[0][31:30] != 2'd0 || result[0][63:62] != 2'd0) return "reserved header bits set";
    if (flags[4:0] != 5'd0 || flags[15:9] != 7'd0) return "reject or reserved flag on an accepted job";
    if (longint'(result[0][95:64]) + longint'(result[0][127:96]) != path_steps) begin
      return $sformatf("branch counts %0d + %0d are not %0d path steps",
                       result[0][95:64], result[0][127:96], path_steps);
    end
    if (invalid > int'(beats[0][29:16])) return "more invalid paths than paths";
    if (flags[FLAG_INVALID] != (invalid != 0)) return "invalid flag disagrees with the count";
    if (flags[FLAG_SUM_SAT] && result[1][63:0] != '1) return "payoff sum flagged but not saturated";
    if (flags[FLAG_SQUARES_SAT] && result[1][127:64] != '1) return "sum of squares flagged but not saturated";
    return "";
  endfunction

  function automatic string describe_result(input result_t result);
    /*verilator no_inline_task*/
    return $sformatf("tag %04h paths %0d flags %04h invalid %0d quad %0d exp %0d sum %016h squares %016h",
                     result[0][15:0], result[0][29:16], result[0][47:32], result[0][61:48],
                     result[0][95:64], result[0][127:96], result[1][63:0], result[1][127:64]);
  endfunction

endpackage
