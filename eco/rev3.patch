--- a/rtl/rob_csr_bridge.v
+++ b/rtl/rob_csr_bridge.v
@@ -27,6 +27,7 @@
   wire        core_reset_reg;
   wire        acknowledge_reg;
   wire        start;
+  wire        answer;
   wire        finish;
 
   reg         access_valid_q;
@@ -56,7 +57,12 @@
 
   // Start a new access once the crossing is idle
   assign start = csr_req & ~request & ~ack_q & ~acknowledge_reg;
-  assign finish = request & acknowledge_reg;
+
+  // End an access on its answer, outside a core reset only
+  // During a core reset the acknowledge synchronizer can still hold an answer from before the reset. The
+  // access then stays open, the core side performs it again after the release, and its new answer ends it.
+  assign answer = request & acknowledge_reg;
+  assign finish = answer & ~core_reset_reg;
 
   // Keep a passed request through a register-port reset
   // The request stays up until the core side answers, so the captured fields never change under it.
@@ -99,9 +105,11 @@
     end
   end
 
-  // Capture the read data
+  // Capture the read data of every answer
+  // An answer taken during a core reset leaves the access open, and the answer that ends it after the release
+  // overwrites it in the same edge that raises csr_ack. csr_rdata is valid only while csr_ack is high.
   always @(posedge reg_clk) begin
-    if (finish & ~discard) begin
+    if (answer & ~discard) begin
       rdata_q <= read_data_hold;
     end
   end
--- a/rtl/rob_csr.v
+++ b/rtl/rob_csr.v
@@ -28,7 +28,7 @@
   output wire        ingress_open
 );
 
-  localparam [31:0] IDENTIFIER = 32'h524F4202;
+  localparam [31:0] IDENTIFIER = 32'h524F4203;
 
   reg         ingress_enable;
   reg         ingress_open_q;
--- a/tests/xcheck_tb.sv
+++ b/tests/xcheck_tb.sv
@@ -259,7 +259,7 @@
     $display("XCHECK %s: reg_rst_n low for 4 reg_clk cycles", phase);
     wait_reg(4);
     register_read(12'h000, data);
-    if (data !== 32'h524f4202) report_error($sformatf("ID reads %h after the register-port reset", data));
+    if (data !== 32'h524f4203) report_error($sformatf("ID reads %h after the register-port reset", data));
     $display("XCHECK %s: ID = %h", phase, data);
     wait_core(16);
 
