--- a/tests/lane_context.v
+++ b/tests/lane_context.v
@@ -27,7 +27,8 @@
   output wire        duplicate_event,
   output wire        late_event,
   output wire [8:0]  event_handle,
-  output wire [6:0]  event_group
+  output wire [6:0]  event_group,
+  output wire [2:0]  event_index
 );
 
   wire        lane_ready;
@@ -75,7 +76,8 @@
     .duplicate_event     (duplicate_event),
     .late_event          (late_event),
     .event_handle        (event_handle),
-    .event_group         (event_group)
+    .event_group         (event_group),
+    .event_index         (event_index)
   );
 
 endmodule
