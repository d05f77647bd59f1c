--- a/tb/alkaid_rob_tb.sv
+++ b/tb/alkaid_rob_tb.sv
@@ -23,6 +23,8 @@
   localparam int TRAFFIC_WORKLOAD = 1;
   localparam int TRAFFIC_RANDOM = 2;
   localparam int TRAFFIC_SINGLE = 3;
+  localparam int TRAFFIC_ANY_ORDER = 4;
+  localparam int IN_STEP_PACKETS = 1024;
 
   localparam int READY_HIGH = 0;
   localparam int READY_RANDOM = 1;
@@ -40,6 +42,7 @@
   string test_name;
   string pressure;
   int    seed;
+  int    repetitions;
   real   core_period;
   longint max_cycles;
 
@@ -160,6 +163,10 @@
   int        lane_mask;
   int        port_mask;
   int        single_group;
+  int        group_turn [PORTS];
+  bit        in_step;
+  int        in_step_order [IN_STEP_PACKETS][4];
+  int        port_packets [PORTS];
   int        out_ready_mode;
   int        out_ready_percent;
   int        heavy_low_left;
@@ -176,6 +183,15 @@
   longint    port_blocked_cycles;
   int        outcome_count [3];
 
+  // Fragments that met a held packet of their sequence, those timed by model.record_cycles, and the fewest
+  // cycles after the completing fragment among the others
+  int        held_rule_count;
+  int        held_rule_timed;
+  longint    held_rule_closest;
+
+  // Last edge at which out_ready was low
+  longint    out_low_edge;
+
   // Output handshake tracking
   bit         out_stalled;
   bit [319:0] out_stalled_desc;
@@ -186,6 +202,11 @@
   longint    last_take [int];
   int        latency_of [int];
 
+  // Edges at which packets left, by group and sequence, and their order
+  bit        record_leaves;
+  longint    left_edge [int];
+  int        left_order [$];
+
   // First offset of each concurrency sweep with the later outcome
   int        crossing [3];
 
@@ -363,7 +384,12 @@
       fragment[i] = make_fragment(9'(handle), 3'(i), i == size - 1, 18'($urandom), 16'($urandom), 7'(group), seq);
       order[i] = i;
     end
-    if (shuffle)
+    if (shuffle && in_step && size == 4 && port >= 0) begin
+      // Every port sends its k-th packet in the same order
+      for (int i = 0; i < 4; i++)
+        order[i] = in_step_order[port_packets[port] % IN_STEP_PACKETS][i];
+      port_packets[port]++;
+    end else if (shuffle)
       for (int i = size - 1; i > 0; i--) begin
         int j;
         int t;
@@ -413,6 +439,25 @@
         end
       end
 
+      TRAFFIC_ANY_ORDER: begin
+        for (int p = 0; p < PORTS; p++) begin
+          if (port_queue[p].size() < 2) begin
+            int h;
+            int g;
+            h = free_handle(-1, 16, p);
+            g = -1;
+            for (int i = 0; i < 8 && g < 0; i++) begin
+              if (group_has_room(8 * p + (group_turn[p] + i) % 8))
+                g = 8 * p + (group_turn[p] + i) % 8;
+            end
+            if (h >= 0 && g >= 0) begin
+              send_packet(h, g, 4, 1, p);
+              group_turn[p] = (g % 8 + 1) % 8;
+            end
+          end
+        end
+      end
+
       TRAFFIC_SINGLE: begin
         for (int p = 0; p < PORTS; p++) begin
           if (lane_mask[p % 2] && port_queue[p].size() < 2) begin
@@ -558,12 +603,18 @@
       end
     end
     out_ready = judge_core && core_rst_n === 1'b1 ? next_out_ready() : 1'b0;
+    if (!out_ready)
+      out_low_edge = edge_count + 1;
     out_shown = out_valid === 1'b1 && !out_ready;
     out_stalled = judge_core && core_rst_n === 1'b1 && out_valid === 1'b1 && !out_ready;
     out_stalled_desc = out_desc;
     if (judge_core && core_rst_n === 1'b1 && out_valid === 1'b1 && out_ready) begin
       bit [8:0] handle;
       string    why;
+      if (record_leaves) begin
+        left_edge[sequence_key(chain_group(out_desc), chain_seq(out_desc))] = edge_count + 1;
+        left_order.push_back(sequence_key(chain_group(out_desc), chain_seq(out_desc)));
+      end
       if (!model.take_output(out_desc, handle, why)) begin
         fail($sformatf("unexpected descriptor: %s; %s", chain_text(out_desc), why));
       end
@@ -595,7 +646,9 @@
         int        outcome;
         fragment = port_queue[p].pop_front();
         presented[p] = 0;
-        outcome = model.check_fragment(fragment);
+        outcome = model.check_fragment(fragment, edge_count + 1);
+        if (model.held_rule_gap >= 0)
+          held_rule_met(fragment, edge_count + 1);
         outcome_count[outcome]++;
         fragments_taken++;
         lane_fragments[fragment[0]]++;
@@ -694,6 +747,32 @@
                      csr_ack, reg_edge, expected, port_taken));
   end
 
+  // Judge a fragment that met a held packet of its sequence in the model
+  // The model holds a complete packet at once, while the engine records it record_cycles_of(n) cycles after the
+  // edge that took its last n fragments at the earliest, later when its lane is still checking earlier fragments
+  // or while completions wait, as with out_ready low. Outside the cases that set model.record_cycles, such a
+  // fragment must come later than that, or the model can't judge it. A fragment that comes later than that but
+  // before the engine records the packet opens a packet in the engine and is late in the model, which the bench
+  // reports as a mismatch of the registers with the model.
+  function automatic void held_rule_met(bit [71:0] fragment, longint taken);
+    string packet;
+    packet = $sformatf("handle %0d index %0d of group %0d sequence %0d", fragment_handle(fragment),
+                       fragment_index(fragment), fragment_group(fragment), fragment_seq(fragment));
+    held_rule_count++;
+    if (model.record_cycles > 0)
+      held_rule_timed++;
+    else if (held_rule_closest < 0 || model.held_rule_gap < held_rule_closest)
+      held_rule_closest = model.held_rule_gap;
+    $display("held rule: %s taken at edge %0d, %0d after the held packet completed%s", packet, taken,
+             model.held_rule_gap, model.held_rule_gap < model.record_cycles ? ", before it is recorded" : "");
+    if (model.record_cycles == 0 && model.held_rule_gap < record_cycles_of(model.held_rule_final_count))
+      fail($sformatf("%s met its held packet %0d cycles after the completion, too soon for the model to judge", packet,
+                     model.held_rule_gap));
+    if (out_low_edge >= taken - model.held_rule_gap)
+      fail($sformatf("%s met its held packet with out_ready low since the completion, which the model can't judge",
+                     packet));
+  endfunction
+
   // Timing helpers
   task automatic wait_cycles(int n);
     repeat (n) @(posedge core_clk);
@@ -1276,6 +1355,10 @@
     ports_phase("twelve ports", 16'h7777);
     port_mask = 16'hFFFF;
     check_registers("ports");
+
+    // Every port valid with the indexes of each packet in a random order, then in the same orders in step
+    test_any_order(repetitions);
+    test_in_step_order();
   endtask
 
   // Late fragments against held packets on every handle
@@ -1345,6 +1428,9 @@
       expect_outcomes(0, 0, 64, $sformatf("held round %0d, stray fragments", round));
       check_registers($sformatf("held round %0d", round));
     end
+
+    // Copies of fragments of packets that have left, at the edges of the interface's example
+    test_stray_copy();
   endtask
 
   // Register map checks
@@ -1502,50 +1588,71 @@
 
     $display("errors: late packets");
 
-    // Outside the window, then the dropped handle is reused
+    // Outside the window: every fragment is late and the handle stays free
     f = '{fragment_of(112, 0, 0, 106, 8), fragment_of(112, 1, 1, 106, 8)};
     send_in_order(0, f);
     wait_idle(40);
-    expect_outcomes(2, 0, 0, "packet eight ahead of the expected sequence");
-    csr_expect(ADDR_LATE_PACKETS, 1, "LATE_PACKETS after a packet outside the window");
-    csr_expect(ADDR_FIRST_ERROR, {1'b1, 5'd0, 2'd3, 1'b0, 7'd106, 7'd0, 9'd112}, "FIRST_ERROR after a late packet");
-    csr_expect(ADDR_STATUS, 32'h104, "STATUS after a late packet");
-    model.dropped.delete();
+    expect_outcomes(0, 0, 2, "packet eight ahead of the expected sequence");
+    csr_expect(ADDR_LATE_FRAGMENTS, model.late_fragments, "LATE_FRAGMENTS after a packet outside the window");
+    csr_expect(ADDR_LATE_PACKETS, 0, "LATE_PACKETS after a packet outside the window");
+    csr_expect(ADDR_FIRST_ERROR, first_error_of(KIND_LATE_FRAGMENT, 106, 0, 112),
+               "FIRST_ERROR after a packet outside the window");
+    csr_expect(ADDR_STATUS, 32'h102, "STATUS after a packet outside the window");
     push_fragment(3, fragment_of(112, 1, 1, 106, 8));
     wait_idle(30);
-    expect_outcomes(0, 0, 1, "stray fragment of a dropped packet");
+    expect_outcomes(0, 0, 1, "copy of a fragment outside the window");
     f = '{fragment_of(112, 1, 1, 106, 0), fragment_of(112, 0, 0, 106, 0)};
     send_in_order(12, f);
     wait_idle(30);
-    expect_outcomes(2, 0, 0, "dropped handle reused");
+    expect_outcomes(2, 0, 0, "handle of the late fragments reused");
     check_registers("packet outside the window");
 
     // One behind the expected sequence, which wraps
     f = '{fragment_of(113, 0, 1, 107, 18'h3FFFF)};
     send_in_order(1, f);
     wait_idle(40);
-    model.dropped.delete();
     for (int s = 0; s < 8; s++) begin
       f = '{fragment_of(114 + 2 * s, 0, 1, 107, 7 - s)};
       send_in_order(s, f);
     end
     wait_idle(40);
-    expect_outcomes(9, 0, 0, "sequence behind the window, then a full window");
+    expect_outcomes(8, 0, 1, "sequence behind the window, then a full window");
     check_registers("sequence behind the window");
 
-    // A second packet with a held sequence
+    // A second packet with a held sequence, sent after the first is held
     f = '{fragment_of(130, 0, 1, 108, 2)};
     send_in_order(2, f);
     wait_idle(30);
     f = '{fragment_of(132, 0, 0, 108, 2), fragment_of(132, 1, 1, 108, 2)};
     send_in_order(4, f);
     wait_idle(30);
-    model.dropped.delete();
+    expect_outcomes(1, 0, 2, "second packet with a held sequence");
+    csr_expect(ADDR_LATE_FRAGMENTS, model.late_fragments, "LATE_FRAGMENTS after a second packet with a held sequence");
+    csr_expect(ADDR_LATE_PACKETS, 0, "LATE_PACKETS after a second packet with a held sequence");
     f = '{fragment_of(132, 0, 1, 108, 0), fragment_of(134, 0, 1, 108, 1)};
     send_in_order(6, f);
     wait_idle(30);
-    expect_outcomes(5, 0, 0, "second packet with a held sequence");
+    expect_outcomes(2, 0, 0, "held sequence released");
     check_registers("second packet with a held sequence");
+
+    // A second packet with a held sequence, open before the first completes
+    f = '{fragment_of(136, 0, 0, 108, 4)};
+    send_in_order(8, f);
+    wait_idle(30);
+    f = '{fragment_of(138, 0, 1, 108, 4)};
+    send_in_order(10, f);
+    wait_idle(30);
+    f = '{fragment_of(136, 1, 1, 108, 4)};
+    send_in_order(12, f);
+    wait_idle(30);
+    model.dropped.delete();
+    expect_outcomes(3, 0, 0, "second packet open before the first completes");
+    csr_expect(ADDR_LATE_PACKETS, 1, "LATE_PACKETS after a second packet open before the first completes");
+    f = '{fragment_of(136, 0, 1, 108, 3)};
+    send_in_order(14, f);
+    wait_idle(30);
+    expect_outcomes(1, 0, 0, "held sequence released after a late packet");
+    check_registers("second packet open before the first completes");
     csr_write_register(ADDR_FIRST_ERROR, 0);
     csr_write_register(ADDR_STATUS, 32'h7);
   endtask
@@ -2402,14 +2509,43 @@
     wait_idle(30);
     expect_first_error(KIND_LATE_FRAGMENT, g + 3, 7, h + 8, {where, ": index 7 of another sequence"});
 
+    // Late by the window rule: the sequence lies beyond the window
+    clear_first_error({where, ", beyond the window"});
+    f = '{fragment_of(h + 10, 2, 0, g + 4, 8), fragment_of(h + 10, 3, 1, g + 4, 8)};
+    send_in_order(lane, f);
+    wait_idle(30);
+    expect_first_error(KIND_LATE_FRAGMENT, g + 4, 2, h + 10, {where, ": index 2 beyond the window"});
+
+    // Late by the held-sequence rule: the group holds a complete packet of the sequence
+    // Index 1 goes first, so that this rule's index differs from every other case's.
+    clear_first_error({where, ", held sequence"});
+    for (int i = 0; i < 3; i++)
+      outcome_count[i] = 0;
+    push_fragment(lane + 2, fragment_of(h + 12, 0, 1, g + 4, 1));
+    wait_idle(30);
+    f = '{fragment_of(h + 10, 1, 0, g + 4, 1), fragment_of(h + 10, 3, 1, g + 4, 1), fragment_of(h + 10, 2, 0, g + 4, 1),
+          fragment_of(h + 10, 0, 0, g + 4, 1)};
+    send_in_order(lane, f);
+    wait_idle(40);
+    expect_outcomes(1, 0, 4, {where, ": second packet of a held sequence"});
+    expect_first_error(KIND_LATE_FRAGMENT, g + 4, 1, h + 10, {where, ": index 1 of a held sequence"});
+    push_fragment(lane + 4, fragment_of(h + 14, 0, 1, g + 4, 0));
+    wait_idle(30);
+
     // Late packet completed by a fragment of a non-zero index
+    // A packet is late only where it opened before its group held another of its sequence.
     clear_first_error({where, ", late packet"});
-    f = '{fragment_of(h + 10, 0, 0, g + 4, 8), fragment_of(h + 10, 3, 1, g + 4, 8), fragment_of(h + 10, 2, 0, g + 4, 8),
-          fragment_of(h + 10, 1, 0, g + 4, 8)};
+    push_fragment(lane, fragment_of(h + 16, 0, 0, g + 5, 1));
+    wait_idle(30);
+    push_fragment(lane + 2, fragment_of(h + 18, 0, 1, g + 5, 1));
+    wait_idle(30);
+    f = '{fragment_of(h + 16, 3, 1, g + 5, 1), fragment_of(h + 16, 2, 0, g + 5, 1), fragment_of(h + 16, 1, 0, g + 5, 1)};
     send_in_order(lane, f);
     wait_idle(40);
     model.dropped.delete();
-    expect_first_error(KIND_LATE_PACKET, g + 4, 0, h + 10, {where, ": late packet completed by index 1"});
+    expect_first_error(KIND_LATE_PACKET, g + 5, 0, h + 16, {where, ": late packet completed by index 1"});
+    push_fragment(lane + 4, fragment_of(h + 20, 0, 1, g + 5, 0));
+    wait_idle(30);
     clear_first_error({where, ", end of the cases"});
     check_registers({"first_error: ", where});
   endtask
@@ -2473,25 +2609,34 @@
   // As in the lane sweep, the offset counts core_clk edges between the two fragments, after FIRST_ERROR was
   // cleared and read back, so the phase of reg_clk does not enter.
   // The lane error wins up to the cycle in which the late packet is caught, and the late packet after it.
+  // Each late packet opens on handle 230 before handle 232 completes a packet of the same sequence, which the
+  // group then holds, and the group is released from handle 234, so the next offset uses the next two sequences.
   task automatic late_packet_sweep();
     bit [31:0] lane_value;
     bit [31:0] packet_value;
     bit [31:0] data;
     bit        packet_seen;
     string     holder;
+    bit [17:0] base;
     lane_value = first_error_of(KIND_DUPLICATE, 93, 5, 231);
     packet_seen = 0;
+    base = next_seq[92];
     for (int offset = 0; offset <= 12; offset++) begin
       packet_value = first_error_of(KIND_LATE_PACKET, 92, 0, 230);
-      clear_first_error("late packet sweep");
-      push_fragment(4, fragment_of(230, 0, 0, 92, 8 + offset));
+      push_fragment(4, fragment_of(230, 0, 0, 92, base + 1));
+      wait_idle(20);
+      push_fragment(2, fragment_of(232, 0, 1, 92, base + 1));
       wait_idle(20);
-      push_fragment(6, fragment_of(230, 1, 1, 92, 8 + offset));
+      clear_first_error("late packet sweep");
+      push_fragment(6, fragment_of(230, 1, 1, 92, base + 1));
       wait_cycles(offset);
       push_fragment(1, fragment_of(231, 5, 0, 93, 0));
       wait_idle(40);
       model.dropped.delete();
       csr_read(ADDR_FIRST_ERROR, data);
+      push_fragment(8, fragment_of(234, 0, 1, 92, base));
+      wait_idle(20);
+      base += 2;
       holder = data == lane_value ? "duplicate" : data == packet_value ? "late packet" : "neither";
       $display("first_error: duplicate %0d edges after the fragment that completes a late packet: 0x%08h (%s)",
                offset, data, holder);
@@ -2545,6 +2690,487 @@
     check_registers("first_error");
   endtask
 
+  // Copies of fragments of packets that have left
+  // Each case starts from a core reset and counts its edges from the rise of core_rst_n, as the clearing does, so
+  // the engine is idle with the ports open well before edge 166. Handle 461 carries every packet of the first cases.
+  typedef struct {
+    int        at;
+    int        port;
+    bit [71:0] fragment;
+  } timed_fragment_t;
+
+  // Counts and FIRST_ERROR that a case must leave
+  typedef struct {
+    int        fragments;
+    int        packets;
+    int        late_fragments;
+    int        late_packets;
+    bit [31:0] first_error;
+  } stray_expect_t;
+
+  function automatic timed_fragment_t timed(int at, int port, bit [71:0] fragment);
+    timed_fragment_t item;
+    item.at = at;
+    item.port = port;
+    item.fragment = fragment;
+    return item;
+  endfunction
+
+  // Start a case from a core reset with the ports open
+  task automatic stray_reset();
+    traffic_mode = TRAFFIC_NONE;
+    out_ready_mode = READY_HIGH;
+    assert_core_reset();
+    wait_cycles(24);
+    release_core_reset();
+    open_ingress();
+    wait_init();
+    @(posedge core_clk);
+    #0.01;
+    left_edge.delete();
+    left_order.delete();
+    for (int i = 0; i < 3; i++)
+      outcome_count[i] = 0;
+  endtask
+
+  // Present each fragment so that it is taken at its edge, counted from the rise of core_rst_n
+  // The fragment goes into its port's queue just after the edge before, so the driver presents it at the falling
+  // edge between, where the idle port is ready. Fragments of one edge follow each other in the schedule.
+  task automatic take_schedule(string what, timed_fragment_t schedule [$]);
+    int i;
+    int next;
+    i = 0;
+    while (i < schedule.size()) begin
+      longint at;
+      at = release_edge + schedule[i].at;
+      if (edge_count >= at)
+        fail($sformatf("%s: edge %0d has passed before its fragment was queued", what, schedule[i].at));
+      while (edge_count < at - 1) begin
+        @(posedge core_clk);
+        #0.01;
+      end
+      first_take_edge = -1;
+      next = i;
+      while (next < schedule.size() && schedule[next].at == schedule[i].at) begin
+        push_fragment(schedule[next].port, schedule[next].fragment);
+        next++;
+      end
+      @(posedge core_clk);
+      #0.01;
+      for (int k = i; k < next; k++)
+        if (first_take_edge != at || port_queue[schedule[k].port].size() != 0)
+          fail($sformatf("%s: the fragment meant for edge %0d on port %0d was not taken there (first take at edge %0d)",
+                         what, schedule[k].at, schedule[k].port,
+                         first_take_edge < 0 ? -1 : first_take_edge - release_edge));
+      i = next;
+    end
+  endtask
+
+  // Check where packets left and that every complete packet did, then the counters by register reads
+  task automatic stray_check(string what, int last_at, stray_expect_t expected, int leaves [$], int keys [$]);
+    bit [31:0] data;
+    bit [31:0] status;
+    string     mismatch;
+    while (edge_count < release_edge + last_at + 60)
+      @(posedge core_clk);
+    foreach (keys[i]) begin
+      if (!left_edge.exists(keys[i]))
+        fail($sformatf("%s: group %0d sequence %0d never left", what, keys[i] >> 18, keys[i] & 18'h3FFFF));
+      else if (leaves[i] > 0 && left_edge[keys[i]] != release_edge + leaves[i])
+        fail($sformatf("%s: group %0d sequence %0d left at edge %0d, expected edge %0d", what, keys[i] >> 18,
+                       keys[i] & 18'h3FFFF, left_edge[keys[i]] - release_edge, leaves[i]));
+    end
+    $write("%s: packets left in order", what);
+    foreach (left_order[i])
+      $write(" %0d/%0d at %0d", left_order[i] >> 18, left_order[i] & 18'h3FFFF, left_edge[left_order[i]] - release_edge);
+    $write("\n");
+    if (left_order.size() != keys.size())
+      fail($sformatf("%s: %0d packets left, expected %0d", what, left_order.size(), keys.size()));
+    else
+      foreach (keys[i])
+        if (left_order[i] != keys[i])
+          fail($sformatf("%s: packet %0d to leave was group %0d sequence %0d, expected group %0d sequence %0d", what,
+                         i, left_order[i] >> 18, left_order[i] & 18'h3FFFF, keys[i] >> 18, keys[i] & 18'h3FFFF));
+    if (model.released.size() != 0)
+      fail($sformatf("%s: %0d complete packets never left", what, model.released.size()));
+
+    // Compare the registers with the case's own figures, then with the model
+    mismatch = "";
+    csr_read(ADDR_FRAGMENTS, data);
+    if (data != expected.fragments)
+      mismatch = {mismatch, $sformatf(" FRAGMENTS %0d (expected %0d)", data, expected.fragments)};
+    csr_read(ADDR_PACKETS, data);
+    if (data != expected.packets)
+      mismatch = {mismatch, $sformatf(" PACKETS %0d (expected %0d)", data, expected.packets)};
+    csr_read(ADDR_LATE_FRAGMENTS, data);
+    if (data != expected.late_fragments)
+      mismatch = {mismatch, $sformatf(" LATE_FRAGMENTS %0d (expected %0d)", data, expected.late_fragments)};
+    csr_read(ADDR_LATE_PACKETS, data);
+    if (data != expected.late_packets)
+      mismatch = {mismatch, $sformatf(" LATE_PACKETS %0d (expected %0d)", data, expected.late_packets)};
+    csr_read(ADDR_DUPLICATES, data);
+    if (data != 0)
+      mismatch = {mismatch, $sformatf(" DUPLICATES %0d (expected 0)", data)};
+    status = 32'h100 | (expected.late_fragments != 0 ? 32'h2 : 32'h0) | (expected.late_packets != 0 ? 32'h4 : 32'h0);
+    csr_read(ADDR_STATUS, data);
+    if (data != status)
+      mismatch = {mismatch, $sformatf(" STATUS 0x%08h (expected 0x%08h)", data, status)};
+    csr_read(ADDR_FIRST_ERROR, data);
+    if (data != expected.first_error)
+      mismatch = {mismatch, $sformatf(" FIRST_ERROR 0x%08h (expected 0x%08h)", data, expected.first_error)};
+    if (mismatch != "")
+      fail($sformatf("%s: registers read%s", what, mismatch));
+    else
+      $display("%s: FRAGMENTS %0d, PACKETS %0d, LATE_FRAGMENTS %0d, LATE_PACKETS %0d, STATUS 0x%03h, FIRST_ERROR 0x%08h",
+               what, expected.fragments, expected.packets, expected.late_fragments, expected.late_packets, status,
+               expected.first_error);
+    if (model.fragments != expected.fragments || model.packets != expected.packets ||
+        model.late_fragments != expected.late_fragments || model.late_packets != expected.late_packets ||
+        model.first_error != expected.first_error)
+      fail($sformatf("%s: the model gives fragments %0d, packets %0d, late fragments %0d, late packets %0d, FIRST_ERROR 0x%08h",
+                     what, model.fragments, model.packets, model.late_fragments, model.late_packets,
+                     model.first_error));
+  endtask
+
+  task automatic test_stray_copy();
+    timed_fragment_t schedule [$];
+    stray_expect_t   expected;
+    bit [71:0]       p0;
+    bit [71:0]       q0;
+    bit [71:0]       y0;
+    string           what;
+
+    $display("stray_copy: copies of fragments of packets that have left, edges counted from the rise of core_rst_n");
+    measure_latency = 0;
+    record_leaves = 1;
+
+    // Copy of fragment 0 of a two-fragment packet after the handle's next packet
+    what = "stray_copy, two-fragment packet";
+    $display("%s", what);
+    stray_reset();
+    p0 = fragment_of(461, 0, 0, 31, 0);
+    schedule = '{timed(170, 15, fragment_of(461, 1, 1, 31, 0)), timed(171, 13, p0),
+                 timed(183, 13, fragment_of(461, 0, 1, 43, 0)), timed(195, 8, p0),
+                 timed(215, 3, fragment_of(300, 0, 0, 116, 1)), timed(216, 5, fragment_of(300, 1, 1, 116, 1)),
+                 timed(225, 12, fragment_of(461, 0, 1, 116, 0))};
+    take_schedule(what, schedule);
+    expected = '{fragments: 6, packets: 4, late_fragments: 1, late_packets: 0,
+                 first_error: first_error_of(KIND_LATE_FRAGMENT, 31, 0, 461)};
+    stray_check(what, 225, expected, '{181, 193, 235, 0},
+                '{sequence_key(31, 0), sequence_key(43, 0), sequence_key(116, 0), sequence_key(116, 1)});
+
+    // The same with a single-fragment packet, whose copy would complete a packet of its own
+    what = "stray_copy, single-fragment packet";
+    $display("%s", what);
+    stray_reset();
+    p0 = fragment_of(461, 0, 1, 31, 0);
+    schedule = '{timed(171, 13, p0), timed(183, 13, fragment_of(461, 0, 1, 43, 0)), timed(195, 8, p0),
+                 timed(215, 3, fragment_of(300, 0, 0, 116, 1)), timed(216, 5, fragment_of(300, 1, 1, 116, 1)),
+                 timed(225, 12, fragment_of(461, 0, 1, 116, 0))};
+    take_schedule(what, schedule);
+    expected = '{fragments: 5, packets: 4, late_fragments: 1, late_packets: 0,
+                 first_error: first_error_of(KIND_LATE_FRAGMENT, 31, 0, 461)};
+    stray_check(what, 225, expected, '{181, 193, 235, 0},
+                '{sequence_key(31, 0), sequence_key(43, 0), sequence_key(116, 0), sequence_key(116, 1)});
+
+    // Copies after two and three later packets on the handle
+    what = "stray_copy, copies after later packets";
+    $display("%s", what);
+    stray_reset();
+    p0 = fragment_of(461, 0, 0, 31, 0);
+    q0 = fragment_of(461, 0, 1, 43, 0);
+    schedule = '{timed(170, 15, fragment_of(461, 1, 1, 31, 0)), timed(171, 13, p0), timed(183, 13, q0),
+                 timed(195, 7, fragment_of(461, 0, 1, 44, 0)), timed(207, 9, fragment_of(461, 0, 1, 45, 0)),
+                 timed(219, 8, p0), timed(221, 10, q0),
+                 timed(230, 3, fragment_of(300, 0, 0, 116, 1)), timed(231, 5, fragment_of(300, 1, 1, 116, 1)),
+                 timed(240, 12, fragment_of(461, 0, 1, 116, 0))};
+    take_schedule(what, schedule);
+    expected = '{fragments: 8, packets: 6, late_fragments: 2, late_packets: 0,
+                 first_error: first_error_of(KIND_LATE_FRAGMENT, 31, 0, 461)};
+    stray_check(what, 240, expected, '{181, 193, 205, 217, 250, 0},
+                '{sequence_key(31, 0), sequence_key(43, 0), sequence_key(44, 0), sequence_key(45, 0),
+                  sequence_key(116, 0), sequence_key(116, 1)});
+
+    // A packet beyond its group's window, then a copy after the handle's next packet
+    // Group 31 expects sequence 0, so sequence 8 lies beyond the window. The group still takes sequence 0
+    // afterwards, because no late fragment advances it.
+    what = "stray_copy, packet beyond the window";
+    $display("%s", what);
+    stray_reset();
+    p0 = fragment_of(461, 0, 0, 31, 8);
+    schedule = '{timed(170, 15, fragment_of(461, 1, 1, 31, 8)), timed(171, 13, p0),
+                 timed(183, 13, fragment_of(461, 0, 1, 43, 0)), timed(195, 8, p0),
+                 timed(215, 3, fragment_of(300, 0, 0, 116, 1)), timed(216, 5, fragment_of(300, 1, 1, 116, 1)),
+                 timed(225, 12, fragment_of(461, 0, 1, 116, 0)), timed(240, 4, fragment_of(302, 0, 1, 31, 0))};
+    take_schedule(what, schedule);
+    expected = '{fragments: 5, packets: 4, late_fragments: 3, late_packets: 0,
+                 first_error: first_error_of(KIND_LATE_FRAGMENT, 31, 1, 461)};
+    stray_check(what, 240, expected, '{193, 235, 0, 250},
+                '{sequence_key(43, 0), sequence_key(116, 0), sequence_key(116, 1), sequence_key(31, 0)});
+
+    // A second packet of a held sequence, open before the first one leaves
+    // Group 9 expects sequence 2 when packet B (handle 461) opens with sequence 2. Packet A (handle 463)
+    // carries the same sequence and leaves first, so B's last fragment is checked with sequence 2 behind the
+    // window. B is open, so only the context rules apply to that fragment, and B completes as a late packet
+    // that frees its handle.
+    what = "stray_copy, open packet behind the window";
+    $display("%s", what);
+    stray_reset();
+    schedule = '{timed(170, 3, fragment_of(301, 0, 1, 9, 0)), timed(172, 5, fragment_of(303, 0, 1, 9, 1)),
+                 timed(185, 15, fragment_of(461, 0, 0, 9, 2)), timed(187, 13, fragment_of(463, 0, 1, 9, 2)),
+                 timed(200, 8, fragment_of(461, 1, 1, 9, 2)), timed(215, 12, fragment_of(461, 0, 1, 116, 0))};
+    take_schedule(what, schedule);
+    expected = '{fragments: 6, packets: 4, late_fragments: 0, late_packets: 1,
+                 first_error: first_error_of(KIND_LATE_PACKET, 9, 0, 461)};
+    stray_check(what, 215, expected, '{180, 182, 197, 225},
+                '{sequence_key(9, 0), sequence_key(9, 1), sequence_key(9, 2), sequence_key(116, 0)});
+
+    // A copy of a fragment of a second packet of a held sequence
+    // Group 127 expects sequence 0 and holds packet H (handle 484) with sequence 1. Packet Y (handle 105) repeats
+    // that sequence 28 edges after H's last fragment, so both its fragments are late and the handle stays free.
+    // Packet Z then leaves on the handle, and the copy of Y's fragment 0 is late as well, so packets R and R2 of
+    // group 109 leave. Handle 339 releases group 127 last.
+    what = "stray_copy, copy of a fragment of a second packet of a held sequence";
+    $display("%s", what);
+    stray_reset();
+    y0 = fragment_of(105, 0, 0, 127, 1);
+    schedule = '{timed(166, 15, fragment_of(484, 0, 0, 127, 1)), timed(167, 12, fragment_of(484, 1, 0, 127, 1)),
+                 timed(168, 6, fragment_of(484, 2, 1, 127, 1)),
+                 timed(196, 3, y0), timed(197, 8, fragment_of(105, 1, 1, 127, 1)),
+                 timed(236, 6, fragment_of(105, 0, 1, 15, 0)),
+                 timed(306, 6, y0),
+                 timed(362, 15, fragment_of(105, 0, 1, 109, 0)),
+                 timed(366, 9, fragment_of(130, 0, 0, 109, 1)), timed(367, 1, fragment_of(130, 1, 1, 109, 1)),
+                 timed(462, 14, fragment_of(339, 0, 1, 127, 0))};
+    take_schedule(what, schedule);
+    expected = '{fragments: 8, packets: 5, late_fragments: 3, late_packets: 0,
+                 first_error: first_error_of(KIND_LATE_FRAGMENT, 127, 0, 105)};
+    stray_check(what, 462, expected, '{246, 372, 0, 472, 0},
+                '{sequence_key(15, 0), sequence_key(109, 0), sequence_key(109, 1), sequence_key(127, 0),
+                  sequence_key(127, 1)});
+
+    // Second packets of a held sequence around the time the group records the first
+    held_boundary_sweep();
+    record_leaves = 0;
+    check_registers("stray_copy");
+  endtask
+
+  // Boundary of the held-sequence rule
+  // Packet H (handle 470) completes group 50's sequence 1 at edge 170 while the group expects 0, with all its n
+  // fragments taken there: one on port 4, or four on ports 4, 0, 2 and 8. A second single-fragment packet of that
+  // sequence is taken `offset` edges later, in H's lane (handle 472, port 6) or in the other lane (handle 471,
+  // port 7). From n + 4 edges on its fragment is late. Sooner, it opens, completes and is dropped as a late
+  // packet. Handle 474 then releases the group. With n = 1 both packets carry one buffer and length, so the
+  // descriptor that leaves is the same whichever of them the engine holds, which is free at offset 0.
+  task automatic held_boundary_sweep();
+    timed_fragment_t schedule [$];
+    stray_expect_t   expected;
+    bit [17:0]       buffer;
+    bit [15:0]       length;
+    bit [31:0]       data;
+    bit [31:0]       first_value;
+    int              held_ports [4];
+    int              record;
+    int              second;
+    string           held_text;
+    string           what;
+
+    held_ports = '{4, 0, 2, 8};
+    for (int size = 1; size <= 4; size += 3) begin
+      int first_offset;
+      int last_offset;
+      first_offset = size == 1 ? 0 : 5;
+      last_offset = size == 1 ? 8 : 10;
+      record = record_cycles_of(size);
+      held_text = size == 1 ? "" : " of four fragments";
+      $display("stray_copy: second packets of a held sequence%s %0d to %0d edges after the first, late from %0d, %s",
+               held_text, first_offset, last_offset, record, "from a core reset each");
+      for (int lane = 0; lane < 2; lane++)
+        for (int offset = first_offset; offset <= last_offset; offset++) begin
+          what = $sformatf("stray_copy, held sequence%s %s, second packet %0d edges after the first", held_text,
+                           lane == 0 ? "in one lane" : "across the lanes", offset);
+          stray_reset();
+          model.record_cycles = record;
+          second = lane == 0 ? 472 : 471;
+          buffer = 18'($urandom);
+          length = 16'($urandom);
+
+          // Take all of H at edge 170
+          schedule.delete();
+          schedule.push_back(timed(170, held_ports[0], make_fragment(470, 0, size == 1, buffer, length, 50, 1)));
+          for (int i = 1; i < size; i++)
+            schedule.push_back(timed(170, held_ports[i], fragment_of(470, i, i == size - 1, 50, 1)));
+          schedule.push_back(timed(170 + offset, lane == 0 ? 6 : 7,
+                                   make_fragment(9'(second), 0, 1, buffer, length, 50, 1)));
+          schedule.push_back(timed(200, 10, fragment_of(474, 0, 1, 50, 0)));
+          take_schedule(what, schedule);
+          if (offset < record)
+            expected = '{fragments: size + 2, packets: 2, late_fragments: 0, late_packets: 1,
+                         first_error: first_error_of(KIND_LATE_PACKET, 50, 0, 9'(second))};
+          else
+            expected = '{fragments: size + 1, packets: 2, late_fragments: 1, late_packets: 0,
+                         first_error: first_error_of(KIND_LATE_FRAGMENT, 50, 0, 9'(second))};
+
+          // Take either packet as the late one where both were taken at one edge
+          if (offset == 0) begin
+            while (edge_count < release_edge + 260)
+              @(posedge core_clk);
+            csr_read(ADDR_FIRST_ERROR, data);
+            first_value = first_error_of(KIND_LATE_PACKET, 50, 0, 470);
+            if (data != expected.first_error && data != first_value)
+              fail($sformatf("%s: FIRST_ERROR 0x%08h, expected a late packet of handle 470 or %0d", what, data,
+                             second));
+            else begin
+              $display("%s: the late packet was handle %0d", what, data[8:0]);
+              expected.first_error = data;
+              model.first_error = data;
+            end
+          end
+          stray_check(what, 200, expected, '{210, 0}, '{sequence_key(50, 0), sequence_key(50, 1)});
+          model.dropped.delete();
+          model.record_cycles = 0;
+        end
+    end
+
+    // A second packet that opens 2 edges after the first completes and takes its last fragment 10 edges later
+    // The open packet is judged by the context rules alone, so its last fragment is stored and it is dropped as
+    // a late packet.
+    what = "stray_copy, held sequence, second packet open before the first is recorded";
+    $display("%s", what);
+    stray_reset();
+    model.record_cycles = record_cycles_of(1);
+    schedule = '{timed(170, 4, fragment_of(470, 0, 1, 50, 1)), timed(172, 7, fragment_of(471, 0, 0, 50, 1)),
+                 timed(182, 9, fragment_of(471, 1, 1, 50, 1)), timed(200, 10, fragment_of(474, 0, 1, 50, 0))};
+    take_schedule(what, schedule);
+    expected = '{fragments: 4, packets: 2, late_fragments: 0, late_packets: 1,
+                 first_error: first_error_of(KIND_LATE_PACKET, 50, 0, 471)};
+    stray_check(what, 200, expected, '{210, 0}, '{sequence_key(50, 0), sequence_key(50, 1)});
+    model.dropped.delete();
+    model.record_cycles = 0;
+  endtask
+
+  // Fragment rate with the indexes of every packet in a random order
+  // Each repetition starts from a core reset with a seed of its own, fills for 600 cycles and counts the fragments
+  // taken in the next 12,000. Both lanes must take a fragment in every counted cycle.
+  task automatic test_any_order(int repetitions);
+    int short_runs;
+    int first_seed;
+
+    $display("any_order: workload with the four indexes of each packet in a random order, %0d repetitions",
+             repetitions);
+    short_runs = 0;
+    first_seed = 1000 * seed;
+    in_step = 0;
+    for (int r = 0; r < repetitions; r++) begin
+      int fragments;
+      order_run($sformatf("any_order: repetition %0d", r), first_seed + r, fragments);
+      if (fragments < 24000)
+        short_runs++;
+    end
+    $display("any_order: %0d of %0d repetitions took fewer than 24000 fragments", short_runs, repetitions);
+  endtask
+
+  // Fragment rate with every port sending its packets' indexes in the same orders in step
+  // The k-th packet of every port takes the k-th order of a list, so that all ports of a lane write one slot
+  // SRAM together and their packets complete together. The first four lists repeat a few orders; the last four
+  // draw an order for each k from a seed. Each run counts as in test_any_order.
+  task automatic test_in_step_order();
+    int cycles [4][3][4];
+    int lengths [4];
+    int short_runs;
+    int first_seed;
+
+    cycles = '{'{'{1, 2, 3, 0}, '{0, 3, 2, 1}, '{0, 0, 0, 0}},
+               '{'{0, 1, 2, 3}, '{3, 2, 1, 0}, '{0, 0, 0, 0}},
+               '{'{1, 2, 3, 0}, '{0, 1, 2, 3}, '{0, 0, 0, 0}},
+               '{'{1, 2, 3, 0}, '{0, 3, 2, 1}, '{1, 0, 2, 3}}};
+    lengths = '{2, 2, 2, 3};
+    $display("in_step_order: every port sends its packets' indexes in the same orders in step, 8 runs");
+    short_runs = 0;
+    first_seed = 2000 * seed;
+    for (int r = 0; r < 8; r++) begin
+      string what;
+      int    run_seed;
+      int    fragments;
+      run_seed = first_seed + r;
+      if (r < 4) begin
+        for (int k = 0; k < IN_STEP_PACKETS; k++)
+          for (int i = 0; i < 4; i++)
+            in_step_order[k][i] = cycles[r][k % lengths[r]][i];
+        what = $sformatf("in_step_order: run %0d, orders %0d%0d%0d%0d then %0d%0d%0d%0d%s", r,
+                         cycles[r][0][0], cycles[r][0][1], cycles[r][0][2], cycles[r][0][3],
+                         cycles[r][1][0], cycles[r][1][1], cycles[r][1][2], cycles[r][1][3],
+                         lengths[r] == 3 ? $sformatf(" then %0d%0d%0d%0d", cycles[r][2][0], cycles[r][2][1],
+                                                     cycles[r][2][2], cycles[r][2][3]) : "");
+      end else begin
+        // Orders drawn from the run's seed, the same for every port
+        void'($urandom(run_seed));
+        for (int k = 0; k < IN_STEP_PACKETS; k++) begin
+          for (int i = 0; i < 4; i++)
+            in_step_order[k][i] = i;
+          for (int i = 3; i > 0; i--) begin
+            int j;
+            int t;
+            j = $urandom_range(i, 0);
+            t = in_step_order[k][i];
+            in_step_order[k][i] = in_step_order[k][j];
+            in_step_order[k][j] = t;
+          end
+        end
+        what = $sformatf("in_step_order: run %0d, an order drawn for each packet", r);
+      end
+      in_step = 1;
+      order_run(what, run_seed, fragments);
+      if (fragments < 24000)
+        short_runs++;
+      in_step = 0;
+    end
+    $display("in_step_order: %0d of 8 runs took fewer than 24000 fragments", short_runs);
+  endtask
+
+  // One counted run of the workload with shuffled indexes
+  // It restarts the engine and the sender, fills for 600 cycles, counts 12,000 and returns the fragments taken.
+  task automatic order_run(string what, int run_seed, output int fragments);
+    longint start;
+    longint lane_start [2];
+
+    traffic_mode = TRAFFIC_NONE;
+    out_ready_mode = READY_HIGH;
+    wait_idle(20);
+    assert_core_reset();
+    wait_cycles(24);
+    release_core_reset();
+    seed = run_seed;
+    core_seeded = 0;
+    for (int p = 0; p < PORTS; p++) begin
+      group_turn[p] = 0;
+      port_packets[p] = 0;
+    end
+    open_ingress();
+    wait_init();
+
+    // Fill, then count
+    traffic_mode = TRAFFIC_ANY_ORDER;
+    wait_cycles(600);
+    start = fragments_taken;
+    lane_start[0] = lane_fragments[0];
+    lane_start[1] = lane_fragments[1];
+    port_idle_cycles = 0;
+    wait_cycles(12000);
+    fragments = int'(fragments_taken - start);
+    $display("%s, seed %0d: %0d fragments in 12000 cycles (%0d even handles, %0d odd), port cycles with nothing to offer %0d",
+             what, run_seed, fragments, lane_fragments[0] - lane_start[0], lane_fragments[1] - lane_start[1],
+             port_idle_cycles);
+    if (fragments < 24000)
+      fail($sformatf("%s, seed %0d took %0d fragments in 12000 cycles, the specification asks 24000",
+                     what, run_seed, fragments));
+    traffic_mode = TRAFFIC_NONE;
+    wait_idle(40);
+    if (packets_outstanding != 0)
+      fail($sformatf("%s: %0d packets never left", what, packets_outstanding));
+    check_registers(what);
+  endtask
+
   // Core reset sweeps over one register access
   // Offset k places the fall of core_rst_n 0.37 of a cycle after core_clk edge k - RESET_SWEEP_LEAD, counted from the
   // edge that first samples the access, as in the concurrency sweeps. The outcome depends on a reg_clk edge, the one
@@ -3389,6 +4015,8 @@
     void'($value$plusargs("pressure=%s", pressure));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period));
+    repetitions = 32;
+    void'($value$plusargs("repetitions=%d", repetitions));
     void'($urandom(seed));
 
     model = new();
@@ -3419,6 +4047,7 @@
       port_fragments[p] = 0;
     last_progress = 0;
     measure_latency = 0;
+    record_leaves = 0;
     reg_edge = 0;
     reg_low_seen = 0;
     reg_reset_left = 0;
@@ -3454,6 +4083,10 @@
     count_first_takes = 0;
     for (int i = 0; i < 3; i++)
       outcome_count[i] = 0;
+    held_rule_count = 0;
+    held_rule_timed = 0;
+    held_rule_closest = -1;
+    out_low_edge = 0;
     for (int h = 0; h < 512; h++)
       handle_reserved[h] = 0;
     for (int g = 0; g < 128; g++)
@@ -3483,6 +4116,11 @@
       "first_error": max_cycles = 30000;
       "core_reset": max_cycles = 60000;
       "core_reset_sweep": max_cycles = 60000;
+      "held": max_cycles = 40000;
+      "ports": max_cycles = 14000 * (repetitions + 8) + 10000;
+      "stray_copy": max_cycles = 30000;
+      "any_order": max_cycles = 14000 * repetitions + 2000;
+      "in_step_order": max_cycles = 14000 * 8 + 2000;
       default: max_cycles = 40000;
     endcase
     $display("test %s, seed %0d, core_clk period %.3f ns", test_name, seed, core_period);
@@ -3521,9 +4159,17 @@
       "first_error": test_first_error();
       "core_reset_sweep": test_core_reset_sweep();
       "both_resets": test_both_resets();
+      "stray_copy": test_stray_copy();
+      "any_order": test_any_order(repetitions);
+      "in_step_order": test_in_step_order();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
+    if (held_rule_count == 0)
+      $display("held rule: no fragment met a held packet of its sequence");
+    else
+      $display("held rule: %0d fragments met a held packet of their sequence, %0d of them timed, the closest untimed %0d cycles after the completion",
+               held_rule_count, held_rule_timed, held_rule_closest);
     $display("FIGURE cycles %0d", cycle);
     if (error_count == 0)
       $display("BENCH PASS");
--- a/tb/rob_model.sv
+++ b/tb/rob_model.sv
@@ -6,6 +6,14 @@
   localparam int GROUPS = 128;
   localparam int WINDOW = 8;
 
+  // Cycles after edge T that takes a packet's last n fragments before an idle engine has it held for the
+  // held-sequence rule, where the packet's lane has checked its earlier fragments by edge T + 3
+  // One lane checks one fragment per cycle, so each fragment taken at T adds a cycle. A lane still checking
+  // earlier fragments at T + 3 takes longer (interface specification, section Errors).
+  function automatic int record_cycles_of(int n);
+    return n + 4;
+  endfunction
+
   localparam int OUTCOME_STORED = 0;
   localparam int OUTCOME_DUPLICATE = 1;
   localparam int OUTCOME_LATE = 2;
@@ -24,7 +32,7 @@
   localparam bit [11:0] ADDR_LATE_FRAGMENTS = 12'h01C;
   localparam bit [11:0] ADDR_LATE_PACKETS = 12'h020;
 
-  localparam bit [31:0] ID_VALUE = 32'h524F4204;
+  localparam bit [31:0] ID_VALUE = 32'h524F4205;
 
   // Fragment descriptor fields
   function automatic bit [8:0] fragment_handle(bit [71:0] d);
@@ -99,6 +107,10 @@
     bit [17:0] context_seq [HANDLES];
     bit [33:0] entry [HANDLES][8];
 
+    // Edge that took each packet's latest stored fragment, and how many of its fragments that edge took
+    longint    latest_taken [HANDLES];
+    int        latest_count [HANDLES];
+
     // Group and sequence of the packet that last left the handle
     bit        previous_valid [HANDLES];
     bit [6:0]  previous_group [HANDLES];
@@ -109,6 +121,24 @@
     bit [7:0]  held [GROUPS];
     bit [8:0]  held_handle [GROUPS][WINDOW];
 
+    // Edge that took the fragment completing each held packet, in the bench's numbering
+    longint    held_taken [GROUPS][WINDOW];
+
+    // Number of each held packet's fragments taken at that edge
+    int        held_final_count [GROUPS][WINDOW];
+
+    // Cycles that the held-sequence rule waits after a completion before it applies
+    // 0 keeps the model untimed. An idle engine records a completion record_cycles_of(n) cycles after the edge
+    // that took the packet's last n fragments where its lane has checked the earlier ones three cycles after that
+    // edge, so the bench sets that value only where the engine is idle with out_ready high and all of the
+    // packet's fragments are taken at one edge.
+    int        record_cycles;
+
+    // Cycles from the held packet's completing fragment to the fragment that met the held-sequence rule in the
+    // last check, or -1 where the rule was not met, and that packet's fragments taken at its completing edge
+    longint    held_rule_gap;
+    int        held_rule_final_count;
+
     // Descriptors released and not yet seen at the output, in release order
     release_t  released [$];
 
@@ -126,6 +156,7 @@
     bit [31:0] late_packets;
 
     function new();
+      record_cycles = 0;
       reset();
     endfunction
 
@@ -140,11 +171,16 @@
       for (int g = 0; g < GROUPS; g++) begin
         expected_seq[g] = 0;
         held[g] = 0;
-        for (int w = 0; w < WINDOW; w++)
+        for (int w = 0; w < WINDOW; w++) begin
           held_handle[g][w] = 0;
+          held_taken[g][w] = 0;
+          held_final_count[g][w] = 0;
+        end
       end
       released.delete();
       dropped.delete();
+      held_rule_gap = -1;
+      held_rule_final_count = 0;
       ingress_enable = 0;
       status_bits = 0;
       first_error = 0;
@@ -165,6 +201,8 @@
       context_seq[h] = 0;
       for (int i = 0; i < 8; i++)
         entry[h][i] = 0;
+      latest_taken[h] = 0;
+      latest_count[h] = 0;
     endfunction
 
     local function void record_error(int kind, bit [6:0] group, bit [2:0] index, bit [8:0] handle);
@@ -174,21 +212,35 @@
     endfunction
 
     // Check one fragment in the order of the error table
-    function int check_fragment(bit [71:0] d);
+    // taken is the edge that took the fragment, in the bench's numbering.
+    function int check_fragment(bit [71:0] d, longint taken = 0);
       bit [8:0]  h;
       bit [2:0]  index;
       bit        last;
       bit [6:0]  group;
       bit [17:0] seq;
       bit [7:0]  above;
+      bit        held_match;
       h = fragment_handle(d);
       index = fragment_index(d);
       last = fragment_last(d);
       group = fragment_group(d);
       seq = fragment_seq(d);
 
+      // Find a held packet of the fragment's sequence
+      // Inside the window the sequence owns one held entry. A fragment checked before the ordering unit has
+      // recorded that packet still opens a packet of its own, which is dropped as a late packet when complete.
+      held_match = !open_packet[h] && 18'(seq - expected_seq[group]) < WINDOW && held[group][seq % WINDOW];
+      held_rule_gap = held_match ? taken - held_taken[group][seq % WINDOW] : -1;
+      held_rule_final_count = held_match ? held_final_count[group][seq % WINDOW] : 0;
+
       // Apply the late rules
+      // A fragment that would open a packet outside its group's window is late, so a copy of a packet that has
+      // left is late however many packets its handle has carried since. A fragment of a held sequence is late
+      // too, so a copy of a packet dropped as late stays late while its group holds that sequence.
       if (complete[h] ||
+          (!open_packet[h] && 18'(seq - expected_seq[group]) >= WINDOW) ||
+          (held_match && held_rule_gap >= record_cycles) ||
           (!open_packet[h] && previous_valid[h] && previous_group[h] == group && previous_seq[h] == seq) ||
           (open_packet[h] && (context_group[h] != group || context_seq[h] != seq))) begin
         late_fragments++;
@@ -215,6 +267,14 @@
       end
       arrived[h][index] = 1;
       entry[h][index] = {fragment_length(d), fragment_buffer(d)};
+
+      // Count the packet's fragments taken at this edge
+      if (latest_count[h] == 0 || latest_taken[h] != taken) begin
+        latest_taken[h] = taken;
+        latest_count[h] = 0;
+      end
+      latest_count[h]++;
+
       if (last) begin
         last_known[h] = 1;
         last_index[h] = index;
@@ -222,12 +282,12 @@
       fragments++;
 
       if (last_known[h] && arrived[h] == (8'hFF >> (7 - int'(last_index[h]))))
-        complete_packet(h);
+        complete_packet(h, taken);
       return OUTCOME_STORED;
     endfunction
 
     // Hold a complete packet in its group window, or drop it as late
-    local function void complete_packet(bit [8:0] h);
+    local function void complete_packet(bit [8:0] h, longint taken);
       bit [6:0]  group;
       bit [17:0] seq;
       bit [17:0] distance;
@@ -244,6 +304,8 @@
       end
       held[group][seq % WINDOW] = 1;
       held_handle[group][seq % WINDOW] = h;
+      held_taken[group][seq % WINDOW] = taken;
+      held_final_count[group][seq % WINDOW] = latest_count[h];
 
       // Release the group in sequence
       while (held[group][expected_seq[group] % WINDOW]) begin
