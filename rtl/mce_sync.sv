// ----------------------------------------------------------------------------
// mce_sync.sv   Two-stage synchronizer for one level signal
// ----------------------------------------------------------------------------

module mce_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic in_async,
  output logic out_sync
);

  logic stage1_q;
  logic stage2_q;

  // A reset synchronizer ties rst_n high and feeds the raw reset into in_async.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= in_async;
      stage2_q <= stage1_q;
    end
  end

  assign out_sync = stage2_q;

endmodule
