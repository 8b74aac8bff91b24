// ----------------------------------------------------------------------------
// model_harness.sv   Command driver for the job reference model
// ----------------------------------------------------------------------------

module model_harness;
  import mce_model_pkg::*;

  localparam int CMD_JOB   = 0;
  localparam int CMD_COEF  = 1;
  localparam int CMD_TRACE = 2;

  string in_name;
  string out_name;
  string trace_name;
  int in_file;
  int out_file;
  int trace_file;
  int fields;
  int command;
  logic [255:0] beat0;
  logic [255:0] beat1;
  logic [255:0] beat2;
  logic [255:0] beat3;
  logic [7:0] lane_mask;
  logic [63:0] kappa;
  logic [63:0] theta;
  logic [63:0] xi;
  logic [63:0] rho;
  logic [63:0] dt;
  int lane;
  int rank;
  beat_pair_t result;
  coef_words_t words;
  header_t header;

  initial begin
    if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name)) begin
      $fatal(1, "usage: +in=COMMANDS +out=RESULTS [+trace=FILE]");
    end
    in_file = $fopen(in_name, "r");
    out_file = $fopen(out_name, "w");
    if (in_file == 0 || out_file == 0) begin
      $fatal(1, "cannot open %s or %s", in_name, out_name);
    end

    while (!$feof(in_file)) begin
      fields = $fscanf(in_file, "%d", command);
      if (fields != 1) begin
        break;
      end
      case (command)
        // Job: four beats and the lane mask, answered by the two result beats
        CMD_JOB: begin
          fields = $fscanf(in_file, "%h %h %h %h %h\n", beat0, beat1, beat2, beat3, lane_mask);
          result = model_job(beat0, beat1, beat2, beat3, lane_mask);
          $fwrite(out_file, "%h %h\n", result[0], result[1]);
        end

        // Coefficients: five doubles as their bit patterns
        CMD_COEF: begin
          fields = $fscanf(in_file, "%h %h %h %h %h\n", kappa, theta, xi, rho, dt);
          words = host_coefficients($bitstoreal(kappa), $bitstoreal(theta), $bitstoreal(xi),
                                    $bitstoreal(rho), $bitstoreal(dt));
          for (int w = 0; w < 21; w++) begin
            $fwrite(out_file, "%h%s", words[w], (w == 20) ? "\n" : " ");
          end
        end

        // Branch trace of one physical lane of a job
        CMD_TRACE: begin
          fields = $fscanf(in_file, "%h %h %h %h %h %d\n", beat0, beat1, beat2, beat3, lane_mask,
                           lane);
          if (!$value$plusargs("trace=%s", trace_name)) begin
            $fatal(1, "trace command without +trace=FILE");
          end
          trace_file = $fopen(trace_name, "w");
          header = decode_header(beat0);
          rank = 0;
          for (int other = 0; other < lane; other++) begin
            rank += lane_mask[other];
          end
          result = model_lane(header, gather_coefficients(beat1, beat2, beat3),
                              lane_seeds(header.seed, lane),
                              lane_path_count(int'(header.paths), rank, $countones(lane_mask)),
                              trace_file);
          $fclose(trace_file);
          $fwrite(out_file, "%h %h\n", result[0], result[1]);
        end

        default: begin
          $fatal(1, "unknown command %0d", command);
        end
      endcase
    end

    $fclose(in_file);
    $fclose(out_file);
    $finish;
  end

endmodule
