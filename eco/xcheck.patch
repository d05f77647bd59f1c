--- a/tests/xcheck_tb.sv
+++ b/tests/xcheck_tb.sv
@@ -155,6 +155,28 @@
     if (csr_ack !== 1'b0) report_error($sformatf("csr_ack for address %h stays high", address));
   endtask
 
+  // Write one register by the four-phase handshake
+  task automatic register_write(input [11:0] address, input [31:0] value);
+    int waited = 0;
+    csr_write = 1'b1;
+    csr_addr = address;
+    csr_wdata = value;
+    csr_req = 1'b1;
+    while (csr_ack !== 1'b1 && waited < 64) begin
+      wait_reg(1);
+      waited++;
+    end
+    if (csr_ack !== 1'b1) report_error($sformatf("no csr_ack for the write of %h after 64 reg_clk cycles", address));
+    csr_req = 1'b0;
+    csr_write = 1'b0;
+    waited = 0;
+    while (csr_ack !== 1'b0 && waited < 64) begin
+      wait_reg(1);
+      waited++;
+    end
+    if (csr_ack !== 1'b0) report_error($sformatf("csr_ack for the write of %h stays high", address));
+  endtask
+
   initial begin
     logic [31:0] data;
     logic [71:0] fragment;
@@ -173,6 +195,8 @@
     expect_reset_core = 1'b0;
     $display("XCHECK %s: reg_rst_n and core_rst_n released at %0.3f ns", phase, $realtime);
     phase = "memory clearing";
+    register_write(12'h004, 32'h1);
+    $display("XCHECK %s: CONTROL.ingress_enable written 1", phase);
     wait_init();
 
     // Wait 64 idle cycles after initialization
@@ -219,6 +243,7 @@
     #0.41 core_rst_n = 1'b1;
     expect_reset_core = 1'b0;
     $display("XCHECK %s: core_rst_n low for 24 core_clk cycles", phase);
+    register_write(12'h004, 32'h1);
     wait_init();
     wait_core(16);
 
@@ -234,7 +259,7 @@
     $display("XCHECK %s: reg_rst_n low for 4 reg_clk cycles", phase);
     wait_reg(4);
     register_read(12'h000, data);
-    if (data !== 32'h524f4201) report_error($sformatf("ID reads %h after the register-port reset", data));
+    if (data !== 32'h524f4202) report_error($sformatf("ID reads %h after the register-port reset", data));
     $display("XCHECK %s: ID = %h", phase, data);
     wait_core(16);
 
