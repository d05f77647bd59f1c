--- a/rtl/alkaid_rob.v
+++ b/rtl/alkaid_rob.v
@@ -103,6 +103,7 @@
   wire            lane0_late_event;
   wire [8:0]      lane0_event_handle;
   wire [6:0]      lane0_event_group;
+  wire [2:0]      lane0_event_index;
   wire [7:0]      bank0_read_enable;
   wire [271:0]    bank0_read_data;
   wire            lane1_ready;
@@ -123,6 +124,7 @@
   wire            lane1_late_event;
   wire [8:0]      lane1_event_handle;
   wire [6:0]      lane1_event_group;
+  wire [2:0]      lane1_event_index;
   wire [7:0]      bank1_read_enable;
   wire [271:0]    bank1_read_data;
   wire            init_active;
@@ -485,7 +487,8 @@
     .duplicate_event     (lane0_duplicate_event),
     .late_event          (lane0_late_event),
     .event_handle        (lane0_event_handle),
-    .event_group         (lane0_event_group)
+    .event_group         (lane0_event_group),
+    .event_index         (lane0_event_index)
   );
 
   rob_lane #(
@@ -517,7 +520,8 @@
     .duplicate_event     (lane1_duplicate_event),
     .late_event          (lane1_late_event),
     .event_handle        (lane1_event_handle),
-    .event_group         (lane1_event_group)
+    .event_group         (lane1_event_group),
+    .event_index         (lane1_event_index)
   );
 
   // Store fragment slots
@@ -645,11 +649,13 @@
     .lane0_late_event      (lane0_late_event),
     .lane0_event_handle    (lane0_event_handle),
     .lane0_event_group     (lane0_event_group),
+    .lane0_event_index     (lane0_event_index),
     .lane1_stored_event    (lane1_stored_event),
     .lane1_duplicate_event (lane1_duplicate_event),
     .lane1_late_event      (lane1_late_event),
     .lane1_event_handle    (lane1_event_handle),
     .lane1_event_group     (lane1_event_group),
+    .lane1_event_index     (lane1_event_index),
     .packet_event          (packet_event),
     .late_packet_event     (late_packet_event),
     .late_packet_handle    (late_packet_handle),
--- a/rtl/rob_csr.v
+++ b/rtl/rob_csr.v
@@ -13,11 +13,13 @@
   input  wire        lane0_late_event,
   input  wire [8:0]  lane0_event_handle,
   input  wire [6:0]  lane0_event_group,
+  input  wire [2:0]  lane0_event_index,
   input  wire        lane1_stored_event,
   input  wire        lane1_duplicate_event,
   input  wire        lane1_late_event,
   input  wire [8:0]  lane1_event_handle,
   input  wire [6:0]  lane1_event_group,
+  input  wire [2:0]  lane1_event_index,
   input  wire        packet_event,
   input  wire        late_packet_event,
   input  wire [8:0]  late_packet_handle,
@@ -26,7 +28,7 @@
   output wire        ingress_open
 );
 
-  localparam [31:0] IDENTIFIER = 32'h524F4201;
+  localparam [31:0] IDENTIFIER = 32'h524F4202;
 
   reg         ingress_enable;
   reg         ingress_open_q;
@@ -35,6 +37,7 @@
   reg  [1:0]  first_kind;
   reg  [6:0]  first_group;
   reg  [8:0]  first_handle;
+  reg  [2:0]  first_index;
   reg  [31:0] read_data;
   reg  [31:0] read_mux;
   wire [9:0]  word;
@@ -52,6 +55,7 @@
   reg  [1:0]  error_kind;
   reg  [6:0]  error_group;
   reg  [8:0]  error_handle;
+  reg  [2:0]  error_index;
   wire [1:0]  counter_increment [0:4];
   wire [31:0] counter_value [0:4];
 
@@ -65,7 +69,7 @@
   // Hold the ingress enable
   always @(posedge clk) begin
     if (reset) begin
-      ingress_enable <= 1'b1;
+      ingress_enable <= 1'b0;
     end else if (write_control) begin
       ingress_enable <= access_write_data[0];
     end
@@ -106,14 +110,17 @@
       error_kind = lane0_late_event ? 2'd2 : 2'd1;
       error_group = lane0_event_group;
       error_handle = lane0_event_handle;
+      error_index = lane0_event_index;
     end else if (lane1_error) begin
       error_kind = lane1_late_event ? 2'd2 : 2'd1;
       error_group = lane1_event_group;
       error_handle = lane1_event_handle;
+      error_index = lane1_event_index;
     end else begin
       error_kind = 2'd3;
       error_group = late_packet_group;
       error_handle = late_packet_handle;
+      error_index = 3'd0;
     end
   end
 
@@ -143,6 +150,16 @@
     end
   end
 
+  always @(posedge clk) begin
+    if (reset) begin
+      first_index <= 3'd0;
+    end else if (capture_error) begin
+      first_index <= error_index;
+    end else if (write_first_error) begin
+      first_index <= 3'd0;
+    end
+  end
+
   // Count events or take a write
   assign counter_increment[0] = {1'b0, lane0_stored_event} + {1'b0, lane1_stored_event};
   assign counter_increment[1] = {1'b0, packet_event};
@@ -187,7 +204,7 @@
       10'd0: read_mux = IDENTIFIER;
       10'd1: read_mux = {31'd0, ingress_enable};
       10'd2: read_mux = {23'd0, init_done, 5'd0, status_sticky};
-      10'd3: read_mux = {first_valid, 5'd0, first_kind, 1'b0, first_group, 7'd0, first_handle};
+      10'd3: read_mux = {first_valid, 5'd0, first_kind, 1'b0, first_group, 4'd0, first_index, first_handle};
       10'd4: read_mux = counter_value[0];
       10'd5: read_mux = counter_value[1];
       10'd6: read_mux = counter_value[2];
--- a/rtl/rob_lane.v
+++ b/rtl/rob_lane.v
@@ -30,7 +30,8 @@
   output reg duplicate_event,
   output reg late_event,
   output [8:0] event_handle,
-  output reg [6:0] event_group
+  output reg [6:0] event_group,
+  output reg [2:0] event_index
 );
 
   function integer count_width;
@@ -266,6 +267,11 @@
     end
   end
 
+  // Keep the checked index for the error capture
+  always @(posedge clk) begin
+    event_index <= check_index;
+  end
+
   assign completion_handle = {completion_slot, LANE_BIT};
   assign event_handle = {event_slot, LANE_BIT};
 
