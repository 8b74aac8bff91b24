// ----------------------------------------------------------------------------
// num_harness.sv   Vector driver for the numerics reference model
// ----------------------------------------------------------------------------

module num_harness;
  import mce_num_pkg::*;

  localparam int CMD_FMA        = 0;
  localparam int CMD_FUNC       = 1;
  localparam int CMD_ICDF       = 2;
  localparam int CMD_UNIFORM    = 3;
  localparam int CMD_TAUS88     = 4;
  localparam int CMD_SEED       = 5;
  localparam int CMD_FUNC_SWEEP = 6;
  localparam int CMD_ICDF_SWEEP = 7;

  string in_name;
  string out_name;
  int in_file;
  int out_file;
  int fields;
  int command;
  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;
  logic [95:0] state;
  logic [31:0] x;

  initial begin
    if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name)) begin
      $fatal(1, "usage: +in=VECTORS +out=RESULTS");
    end
    in_file = $fopen(in_name, "r");
    out_file = $fopen(out_name, "w");
    if (in_file == 0 || out_file == 0) begin
      $fatal(1, "cannot open %s or %s", in_name, out_name);
    end

    while (!$feof(in_file)) begin
      fields = $fscanf(in_file, "%h %h %h %h %h\n", command, word0, word1, word2, word3);
      if (fields != 5) begin
        break;
      end
      case (command)
        CMD_FMA: begin
          $fwrite(out_file, "%h\n", fma32(word0, word1, word2, word3[1], word3[0]));
        end
        CMD_FUNC: begin
          $fwrite(out_file, "%h\n", func32(word0[1:0], word1));
        end
        CMD_ICDF: begin
          $fwrite(out_file, "%h\n", icdf32(word0));
        end
        CMD_UNIFORM: begin
          $fwrite(out_file, "%h %h\n", uniform32(word0), one_minus_uniform32(word0));
        end
        CMD_TAUS88: begin
          state = taus88_next({word0, word1, word2});
          $fwrite(out_file, "%h %h %h %h\n", state[95:64], state[63:32], state[31:0],
                  taus88_output(state));
        end
        CMD_SEED: begin
          $fwrite(out_file, "%h\n", seed_word({word0, word1}, word2[2:0], word3[2], word3[1:0]));
        end
        CMD_FUNC_SWEEP: begin
          x = word1;
          for (logic [31:0] i = 0; i < word2; i++) begin
            $fwrite(out_file, "%h\n", func32(word0[1:0], x));
            x = x + word3;
          end
        end
        CMD_ICDF_SWEEP: begin
          x = word0;
          for (logic [31:0] i = 0; i < word1; i++) begin
            $fwrite(out_file, "%h\n", icdf32(x));
            x = x + word2;
          end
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
