--- a/rtl/pvpu_apb.sv
+++ b/rtl/pvpu_apb.sv
@@ -26,7 +26,7 @@
   output logic [9:0] start_addr
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5056_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5056_0002;
   localparam logic [9:0] ID_WORD = 10'h000;
   localparam logic [9:0] STATUS_WORD = 10'h001;
   localparam logic [9:0] SCRATCH_WORD = 10'h002;
--- a/rtl/pvpu_core_regs.sv
+++ b/rtl/pvpu_core_regs.sv
@@ -65,20 +65,27 @@
   logic swap_now;
   logic opcode_flag;
   logic opcode_clear;
+  logic coef_flag;
+  logic coef_refused;
+  logic coef_clear;
 
   assign swap_request = access && !refuse && is_ctrl && req_write && req_wdata[0];
   assign swap_now = swap_pending && swap_allowed;
   assign opcode_clear = access && !refuse && is_error && req_write && req_wdata[0];
+  assign coef_refused = access && rst_n && is_coef && !shadow;
+  assign coef_clear = access && !refuse && is_error && req_write && req_wdata[1];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       active <= 1'b0;
       swap_pending <= 1'b0;
       opcode_flag <= 1'b0;
+      coef_flag <= 1'b0;
     end else begin
       active <= active ^ swap_now;
       swap_pending <= swap_request || (swap_pending && !swap_now);
       opcode_flag <= opcode_error || (opcode_flag && !opcode_clear);
+      coef_flag <= coef_refused || (coef_flag && !coef_clear);
     end
   end
 
@@ -96,6 +103,7 @@
       end
       if (is_error) begin
         register_rdata[0] = opcode_flag;
+        register_rdata[1] = coef_flag;
       end
     end
   end
