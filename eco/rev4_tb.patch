--- a/tb/rob_model.sv
+++ b/tb/rob_model.sv
@@ -24,7 +24,7 @@
   localparam bit [11:0] ADDR_LATE_FRAGMENTS = 12'h01C;
   localparam bit [11:0] ADDR_LATE_PACKETS = 12'h020;
 
-  localparam bit [31:0] ID_VALUE = 32'h524F4203;
+  localparam bit [31:0] ID_VALUE = 32'h524F4204;
 
   // Fragment descriptor fields
   function automatic bit [8:0] fragment_handle(bit [71:0] d);
