--- a/rtl/mce_core_regs.sv
+++ b/rtl/mce_core_regs.sv
@@ -52,7 +52,7 @@
 
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
-      lane_enable_q <= 8'hFF;
+      lane_enable_q <= 8'h00;
     end else if (write_enable && (access_index == LANE_ENABLE)) begin
       lane_enable_q <= access_wdata[7:0];
     end
--- a/rtl/mce_csr.sv
+++ b/rtl/mce_csr.sv
@@ -24,7 +24,7 @@
   input  logic        core_in_reset
 );
 
-  localparam logic [31:0] ID_VALUE     = 32'h4D434531;
+  localparam logic [31:0] ID_VALUE     = 32'h4D434532;
   localparam logic [31:0] STATUS_RESET = 32'h00010000;
 
   // ==========================================================================
