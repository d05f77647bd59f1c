--- a/design.json
+++ b/design.json
@@ -12,6 +12,7 @@
     "rtl/rob_lane.v",
     "rtl/rob_slot_bank.v",
     "rtl/rob_order.v",
+    "rtl/rob_expected.v",
     "rtl/rob_release.v",
     "rtl/rob_csr_bridge.v",
     "rtl/rob_csr.v",
--- a/rtl/alkaid_rob.v
+++ b/rtl/alkaid_rob.v
@@ -69,7 +69,10 @@
 );
 
   // Queue depths shared by the units on either side of each credit loop
-  localparam SLOT_QUEUE_DEPTH = 6;
+  // A release read waits while a slot SRAM that it reads has a full write queue, so the slot credits need to
+  // cover only the queue, the bank's input register and the fragment in stage B, with one to spare.
+  localparam SLOT_QUEUE_DEPTH = 4;
+  localparam SLOT_CREDITS = 7;
   localparam COMPLETION_QUEUE_DEPTH = 6;
   localparam RELEASE_QUEUE_DEPTH = 3;
 
@@ -141,6 +144,16 @@
   wire [7:0]      read_address;
   wire [1:0]      clear_valid;
   wire [7:0]      clear_slot;
+  wire            expected_write;
+  wire [6:0]      expected_group;
+  wire [17:0]     expected_sequence;
+  wire [7:0]      expected_held;
+  wire [6:0]      lane0_window_group;
+  wire [17:0]     lane0_window_expected;
+  wire [7:0]      lane0_window_held;
+  wire [6:0]      lane1_window_group;
+  wire [17:0]     lane1_window_expected;
+  wire [7:0]      lane1_window_held;
   wire            packet_event;
   wire            late_packet_event;
   wire [8:0]      late_packet_handle;
@@ -460,7 +473,7 @@
   // Check fragments against their packet contexts
   rob_lane #(
     .LANE                   (0),
-    .SLOT_QUEUE_DEPTH       (SLOT_QUEUE_DEPTH),
+    .SLOT_CREDITS           (SLOT_CREDITS),
     .COMPLETION_QUEUE_DEPTH (COMPLETION_QUEUE_DEPTH)
   ) u_lane_0 (
     .clk                 (core_clk),
@@ -483,6 +496,9 @@
     .completion_credit   (completion_credit[0]),
     .clear_valid         (clear_valid[0]),
     .clear_slot          (clear_slot),
+    .window_group        (lane0_window_group),
+    .window_expected     (lane0_window_expected),
+    .window_held         (lane0_window_held),
     .stored_event        (lane0_stored_event),
     .duplicate_event     (lane0_duplicate_event),
     .late_event          (lane0_late_event),
@@ -493,7 +509,7 @@
 
   rob_lane #(
     .LANE                   (1),
-    .SLOT_QUEUE_DEPTH       (SLOT_QUEUE_DEPTH),
+    .SLOT_CREDITS           (SLOT_CREDITS),
     .COMPLETION_QUEUE_DEPTH (COMPLETION_QUEUE_DEPTH)
   ) u_lane_1 (
     .clk                 (core_clk),
@@ -516,6 +532,9 @@
     .completion_credit   (completion_credit[1]),
     .clear_valid         (clear_valid[1]),
     .clear_slot          (clear_slot),
+    .window_group        (lane1_window_group),
+    .window_expected     (lane1_window_expected),
+    .window_held         (lane1_window_held),
     .stored_event        (lane1_stored_event),
     .duplicate_event     (lane1_duplicate_event),
     .late_event          (lane1_late_event),
@@ -525,6 +544,9 @@
   );
 
   // Store fragment slots
+  wire [7:0] bank0_queue_full;
+  wire [7:0] bank1_queue_full;
+
   rob_slot_bank #(
     .SLOT_QUEUE_DEPTH (SLOT_QUEUE_DEPTH)
   ) u_slot_bank_0 (
@@ -537,7 +559,8 @@
     .write_done    (lane0_slot_write_done),
     .read_enable   (bank0_read_enable),
     .read_address  (read_address),
-    .read_data     (bank0_read_data)
+    .read_data     (bank0_read_data),
+    .queue_full    (bank0_queue_full)
   );
 
   rob_slot_bank #(
@@ -552,7 +575,8 @@
     .write_done    (lane1_slot_write_done),
     .read_enable   (bank1_read_enable),
     .read_address  (read_address),
-    .read_data     (bank1_read_data)
+    .read_data     (bank1_read_data),
+    .queue_full    (bank1_queue_full)
   );
 
   // Order completed packets per group
@@ -582,7 +606,30 @@
     .release_last              (release_last),
     .release_group             (release_group),
     .release_sequence          (release_sequence),
-    .release_credit            (release_credit)
+    .release_credit            (release_credit),
+    .expected_write            (expected_write),
+    .expected_group            (expected_group),
+    .expected_sequence         (expected_sequence),
+    .expected_held             (expected_held)
+  );
+
+  // Hold every group's expected sequence and held bitmap for the lanes' window check
+  rob_expected u_expected (
+    .clk            (core_clk),
+    .reset          (core_reset),
+    .scan_en        (scan_en),
+    .init_active    (init_active),
+    .init_address   (init_address),
+    .write_valid    (expected_write),
+    .write_group    (expected_group),
+    .write_sequence (expected_sequence),
+    .write_held     (expected_held),
+    .lane0_group    (lane0_window_group),
+    .lane0_expected (lane0_window_expected),
+    .lane0_held     (lane0_window_held),
+    .lane1_group    (lane1_window_group),
+    .lane1_expected (lane1_window_expected),
+    .lane1_held     (lane1_window_held)
   );
 
   // Release packets to the output
@@ -604,6 +651,8 @@
     .read_address       (read_address),
     .bank0_read_data    (bank0_read_data),
     .bank1_read_data    (bank1_read_data),
+    .bank0_queue_full   (bank0_queue_full),
+    .bank1_queue_full   (bank1_queue_full),
     .clear_valid        (clear_valid),
     .clear_slot         (clear_slot),
     .out_valid          (out_valid),
--- a/rtl/rob_csr.v
+++ b/rtl/rob_csr.v
@@ -28,7 +28,7 @@
   output wire        ingress_open
 );
 
-  localparam [31:0] IDENTIFIER = 32'h524F4204;
+  localparam [31:0] IDENTIFIER = 32'h524F4205;
 
   reg         ingress_enable;
   reg         ingress_open_q;
--- a/rtl/rob_expected.v
+++ b/rtl/rob_expected.v
@@ -0,0 +1,54 @@
+// Group window table
+module rob_expected (
+  input clk,
+  input reset,
+  input scan_en,
+  input init_active,
+  input [6:0] init_address,
+  input write_valid,
+  input [6:0] write_group,
+  input [17:0] write_sequence,
+  input [7:0] write_held,
+  input [6:0] lane0_group,
+  output [17:0] lane0_expected,
+  output [7:0] lane0_held,
+  input [6:0] lane1_group,
+  output [17:0] lane1_expected,
+  output [7:0] lane1_held
+);
+
+  // Clear every group during the initialization, else take the ordering unit's write
+  wire write = init_active | write_valid;
+  wire [6:0] address = init_active ? init_address : write_group;
+  wire [25:0] data = init_active ? 26'd0 : {write_held, write_sequence};
+  wire [26*128-1:0] entries;
+
+  genvar g;
+  generate
+    for (g = 0; g < 128; g = g + 1) begin : group
+      wire gated_clk;
+      reg [25:0] window;
+
+      // Open the entry's clock only for its write
+      rob_clock_gate u_gate (
+        .clk(clk),
+        .enable(reset | (write & (address == g))),
+        .scan_en(scan_en),
+        .gated_clk(gated_clk)
+      );
+
+      always @(posedge gated_clk) begin
+        window <= data;
+      end
+
+      assign entries[26*g+25:26*g] = window;
+    end
+  endgenerate
+
+  // Read one entry for each lane
+  assign lane0_expected = entries[26*lane0_group+:18];
+  assign lane0_held = entries[26*lane0_group+18+:8];
+  assign lane1_expected = entries[26*lane1_group+:18];
+  assign lane1_held = entries[26*lane1_group+18+:8];
+
+endmodule
--- a/rtl/rob_lane.v
+++ b/rtl/rob_lane.v
@@ -1,7 +1,7 @@
 // Lane
 module rob_lane #(
   parameter LANE = 0,
-  parameter SLOT_QUEUE_DEPTH = 6,
+  parameter SLOT_CREDITS = 6,
   parameter COMPLETION_QUEUE_DEPTH = 6
 ) (
   input clk,
@@ -26,6 +26,9 @@
   input completion_credit,
   input clear_valid,
   input [7:0] clear_slot,
+  output [6:0] window_group,
+  input [17:0] window_expected,
+  input [7:0] window_held,
   output reg stored_event,
   output reg duplicate_event,
   output reg late_event,
@@ -45,9 +48,9 @@
     end
   endfunction
 
-  localparam SLOT_WIDTH = count_width(SLOT_QUEUE_DEPTH);
+  localparam SLOT_WIDTH = count_width(SLOT_CREDITS);
   localparam COMPLETION_WIDTH = count_width(COMPLETION_QUEUE_DEPTH);
-  localparam [SLOT_WIDTH-1:0] SLOT_FULL = SLOT_QUEUE_DEPTH;
+  localparam [SLOT_WIDTH-1:0] SLOT_FULL = SLOT_CREDITS;
   localparam [COMPLETION_WIDTH-1:0] COMPLETION_FULL = COMPLETION_QUEUE_DEPTH;
   localparam [0:0] LANE_BIT = LANE;
 
@@ -59,6 +62,9 @@
   wire [70:0] head = input_entry[0];
   wire [7:0] head_slot = head[7:0];
   wire [2:0] head_index = head[10:8];
+  wire [2:0] head_place = head[55:53];
+
+  assign window_group = head[52:46];
 
   // Hold stage B
   reg check_valid;
@@ -67,8 +73,9 @@
 
   // Let a fragment move on only if its slot write and its completion will find room
   // Credits are spent in stage B, by a stored fragment and by a completion, so stage A keeps one back for the
-  // fragment in stage B. A completion credit counts in the cycle it returns, because the workload's bursts of
-  // completions need it.
+  // fragment in stage B. A credit counts in the cycle it returns, because the workload's bursts of completions
+  // need it. The release unit holds its reads of a slot SRAM whose write queue is full, so that a slot credit is
+  // always left for a stored fragment, whatever the order of its packet's indexes.
   reg [SLOT_WIDTH-1:0] slot_credits [0:7];
   reg [COMPLETION_WIDTH-1:0] completion_credits;
   wire [7:0] slot_room;
@@ -76,8 +83,9 @@
   genvar i;
   generate
     for (i = 0; i < 8; i = i + 1) begin : room
-      wire [SLOT_WIDTH-1:0] kept = {{(SLOT_WIDTH-1){1'b0}}, check_valid & (check_index == i)};
-      assign slot_room[i] = (slot_credits[i] > kept);
+      wire [SLOT_WIDTH:0] free = {1'b0, slot_credits[i]} + {{SLOT_WIDTH{1'b0}}, slot_write_done[i]};
+      wire [SLOT_WIDTH:0] kept = {{SLOT_WIDTH{1'b0}}, check_valid & (check_index == i)};
+      assign slot_room[i] = (free > kept);
     end
   endgenerate
 
@@ -136,6 +144,8 @@
 
   reg check_pending;
   reg check_forward;
+  reg [17:0] check_expected;
+  reg check_held;
 
   wire [7:0] check_slot = check_entry[7:0];
   wire check_last = check_entry[11];
@@ -156,6 +166,8 @@
       check_entry <= head;
       check_pending <= head_pending;
       check_forward <= check_valid & (check_slot == head_slot);
+      check_expected <= window_expected;
+      check_held <= window_held[head_place];
     end
   end
 
@@ -202,12 +214,21 @@
   wire [17:0] context_sequence = packet_context[36:19];
   wire closed = packet_context[37];
 
+  // Drop a fragment that would open a packet outside its group's window or on a sequence that the group holds
+  // The window is the one that stood when the pending bit was looked up, because the ordering unit writes
+  // an advance one cycle before the release that clears the bit can show in stage A. A fragment of an open
+  // packet is left to the context rules, so that a packet whose sequence leaves the window or is held by
+  // another packet while it is open still completes and is dropped whole as a late packet, freeing its handle.
+  wire [17:0] distance = check_sequence - check_expected;
+  wire outside = (distance >= 18'd8);
+  wire excluded = outside | check_held;
+
   // Check the fragment against its context
   wire [7:0] index_bit = 8'd1 << check_index;
   wire [7:0] above_index = ~((index_bit << 1) - 8'd1);
   wire same_packet = (context_group == check_group) & (context_sequence == check_sequence);
   wire pending_now = check_pending | (check_forward & completion_valid);
-  wire late = pending_now | (closed & same_packet) | ((bitmap != 8'd0) & ~same_packet);
+  wire late = pending_now | (excluded & (bitmap == 8'd0)) | (closed & same_packet) | ((bitmap != 8'd0) & ~same_packet);
   // A second last flag needs no rule of its own, because a known last index is always in the bitmap
   wire duplicate = ((bitmap & index_bit) != 8'd0)
                  | (last_known & (check_index > last_index))
--- a/rtl/rob_order.v
+++ b/rtl/rob_order.v
@@ -29,7 +29,11 @@
   output reg [2:0] release_last,
   output reg [6:0] release_group,
   output reg [17:0] release_sequence,
-  input release_credit
+  input release_credit,
+  output reg expected_write,
+  output [6:0] expected_group,
+  output [17:0] expected_sequence,
+  output [7:0] expected_held
 );
 
   function integer count_width;
@@ -275,6 +279,19 @@
     end
   end
 
+  // Copy each change of the expected sequence or the held bitmap to the lanes' table from the update register
+  always @(posedge clk) begin
+    if (reset) begin
+      expected_write <= 1'b0;
+    end else begin
+      expected_write <= step & (release_now | inserted);
+    end
+  end
+
+  assign expected_group = update_group;
+  assign expected_sequence = update_record[17:0];
+  assign expected_held = update_record[25:18];
+
   // Send one request per step, a release or a drop
   wire request = step & (release_now | drop);
 
--- a/rtl/rob_release.v
+++ b/rtl/rob_release.v
@@ -18,6 +18,8 @@
   output [7:0] read_address,
   input [271:0] bank0_read_data,
   input [271:0] bank1_read_data,
+  input [7:0] bank0_queue_full,
+  input [7:0] bank1_queue_full,
   output reg [1:0] clear_valid,
   output reg [7:0] clear_slot,
   output out_valid,
@@ -64,14 +66,18 @@
   wire [6:0] head_group = head[24:18];
   wire [17:0] head_sequence = head[17:0];
 
-  wire go = head_valid & (head_drop | credit_available);
+  // Build the mask of fragments 0 to last
+  wire [7:0] fill = 8'hff >> (3'd7 - head_last);
+
+  // Hold a read while a slot SRAM that it reads has a full write queue, so that the lane's writes never wait
+  // for a slot credit. The queue drains in any cycle without a write to it.
+  wire crowded = |(fill & (head_handle[0] ? bank1_queue_full : bank0_queue_full));
+
+  wire go = head_valid & (head_drop | (credit_available & ~crowded));
   wire issue = go & ~head_drop;
   wire pop = queue_valid[0] & go;
   wire push = release_valid & (queue_valid[0] | ~go);
 
-  // Build the mask of fragments 0 to last
-  wire [7:0] fill = 8'hff >> (3'd7 - head_last);
-
   assign bank0_read_enable = {8{issue & ~head_handle[0]}} & fill;
   assign bank1_read_enable = {8{issue & head_handle[0]}} & fill;
   assign read_address = head_handle[8:1];
--- a/rtl/rob_slot_bank.v
+++ b/rtl/rob_slot_bank.v
@@ -11,7 +11,8 @@
   output reg [7:0] write_done,
   input [7:0] read_enable,
   input [7:0] read_address,
-  output [271:0] read_data
+  output [271:0] read_data,
+  output [7:0] queue_full
 );
 
   localparam DEPTH = SLOT_QUEUE_DEPTH;
@@ -40,6 +41,9 @@
       wire [DEPTH-1:0] match;
       wire [DEPTH-1:0] youngest;
 
+      // Hold release reads while the queue is full. Without a read it pops every cycle and never grows.
+      assign queue_full[i] = entry_valid[DEPTH-1];
+
       // Route the incoming write
       assign write_here = write_valid & (write_index == i);
       assign pop = entry_valid[0] & ~read_enable[i];
--- a/tests/lane_context.v
+++ b/tests/lane_context.v
@@ -23,6 +23,9 @@
   input  wire        completion_credit,
   input  wire        clear_valid,
   input  wire [7:0]  clear_slot,
+  output wire [6:0]  window_group,
+  input  wire [17:0] window_expected,
+  input  wire [7:0]  window_held,
   output wire        stored_event,
   output wire        duplicate_event,
   output wire        late_event,
@@ -72,6 +75,9 @@
     .completion_credit   (completion_credit),
     .clear_valid         (clear_valid),
     .clear_slot          (clear_slot),
+    .window_group        (window_group),
+    .window_expected     (window_expected),
+    .window_held         (window_held),
     .stored_event        (stored_event),
     .duplicate_event     (duplicate_event),
     .late_event          (late_event),
--- a/tests/xcheck_tb.sv
+++ b/tests/xcheck_tb.sv
@@ -259,7 +259,7 @@
     $display("XCHECK %s: reg_rst_n low for 4 reg_clk cycles", phase);
     wait_reg(4);
     register_read(12'h000, data);
-    if (data !== 32'h524f4204) report_error($sformatf("ID reads %h after the register-port reset", data));
+    if (data !== 32'h524f4205) report_error($sformatf("ID reads %h after the register-port reset", data));
     $display("XCHECK %s: ID = %h", phase, data);
     wait_core(16);
 
