--- a/rtl/rob_csr_bridge.v
+++ b/rtl/rob_csr_bridge.v
@@ -127,6 +127,9 @@
   // Perform the access once per request
   assign start_core = request_core & ~acknowledge & ~access_valid_q & ~done_q;
 
+  // Answer only a request that is still up
+  // A register-port reset inside a core reset drops the request in reg_clk, and the core side can still start
+  // it after the release from its synchronizer. The answer of such an access must not end the next one.
   always @(posedge core_clk) begin
     if (core_reset) begin
       access_valid_q <= 1'b0;
@@ -135,7 +138,7 @@
     end else begin
       access_valid_q <= start_core;
       done_q <= access_valid_q;
-      acknowledge <= done_q | (acknowledge & request_core);
+      acknowledge <= request_core & (done_q | acknowledge);
     end
   end
 
--- a/rtl/rob_csr.v
+++ b/rtl/rob_csr.v
@@ -28,7 +28,7 @@
   output wire        ingress_open
 );
 
-  localparam [31:0] IDENTIFIER = 32'h524F4203;
+  localparam [31:0] IDENTIFIER = 32'h524F4204;
 
   reg         ingress_enable;
   reg         ingress_open_q;
--- a/tests/xcheck_tb.sv
+++ b/tests/xcheck_tb.sv
@@ -259,7 +259,7 @@
     $display("XCHECK %s: reg_rst_n low for 4 reg_clk cycles", phase);
     wait_reg(4);
     register_read(12'h000, data);
-    if (data !== 32'h524f4203) report_error($sformatf("ID reads %h after the register-port reset", data));
+    if (data !== 32'h524f4204) report_error($sformatf("ID reads %h after the register-port reset", data));
     $display("XCHECK %s: ID = %h", phase, data);
     wait_core(16);
 
