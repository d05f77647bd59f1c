--- a/tb/alkaid_rob_tb.sv
+++ b/tb/alkaid_rob_tb.sv
@@ -213,6 +213,30 @@
   int        first_take_count;
   bit        count_first_takes;
 
+  // Ingress enable tracking
+  // ready_from is the first core_clk edge at which in_ready may be high, or -1 while the ports are closed, and
+  // close_edge the edge from which a write of 0 closes them. core_exact is set with core_clk at four times reg_clk
+  // or faster, where the core_clk edges counted from the one that takes a write hold at any phase of reg_clk.
+  // clock_exact is set at four times alone, where csr_ack's reg_clk edges, which follow the ratio, are judged too.
+  bit        clock_exact;
+  bit        core_exact;
+  longint    ready_from;
+  longint    close_edge;
+  bit        waiting_open;
+  longint    open_edges;
+  longint    take_core_edge;
+  longint    take_reg_edge;
+  longint    ack_reg_edge;
+  bit        ack_all_ready;
+  longint    all_ready_last;
+  longint    first_take_edge;
+
+  // Time of the last reg_clk rising edge, in ps
+  longint    reg_rise_ps;
+
+  always @(posedge reg_clk)
+    reg_rise_ps = time_ps();
+
   // Clocks
   initial begin
     core_clk = 0;
@@ -242,6 +266,11 @@
     return u_time.now_ps();
   endfunction
 
+  // Core_clk edge count that the first reg_clk rising edge after a time reads, in edge_count's numbering
+  function automatic longint reg_rise_core_edge(longint after_ps);
+    return core_edge_after(reg_rise_ps + ((after_ps - reg_rise_ps) / REG_PERIOD_PS + 1) * REG_PERIOD_PS) - 1;
+  endfunction
+
   // Number of the first core_clk rising edge after a time, in edge_count's numbering
   // Called between core_clk edges, it extends them at the measured period. A core_clk edge at the very time
   // would make the crossing a race in simulation, so the bench stops there.
@@ -475,6 +504,32 @@
         fail("in_ready high while CONTROL.ingress_enable is 0");
     end
 
+    // Check in_ready against the clearing and CONTROL writes
+    if (all_ready)
+      all_ready_last = edge_count;
+    if (close_edge >= 0 && edge_count >= close_edge) begin
+      ready_from = -1;
+      close_edge = -1;
+    end
+    if (judge_core && core_rst_n === 1'b1 && any_ready && ready_from < 0)
+      fail($sformatf("in_ready high at edge %0d while CONTROL.ingress_enable is 0", edge_count));
+    else if (judge_core && core_rst_n === 1'b1 && any_ready && edge_count < ready_from)
+      fail($sformatf("in_ready high at edge %0d, before edge %0d that the clearing and the CONTROL write give",
+                     edge_count, ready_from));
+
+    // Check the rise after a core reset or a write of 1
+    if (waiting_open && core_rst_n === 1'b1 && any_ready) begin
+      waiting_open = 0;
+      open_edges = edge_count - release_edge;
+      if (core_exact && edge_count != ready_from)
+        fail($sformatf("in_ready rose at edge %0d, expected edge %0d (%0d after core_rst_n rose, write taken at %0d)",
+                       edge_count, ready_from, ready_from - release_edge, take_core_edge));
+    end
+    else if (waiting_open && ready_from >= 0 && edge_count > ready_from + 200 && core_rst_n === 1'b1) begin
+      waiting_open = 0;
+      fail($sformatf("in_ready did not rise within 200 cycles of edge %0d", ready_from));
+    end
+
     // Check the end of initialization
     if (waiting_init && core_rst_n === 1'b1 && any_ready) begin
       waiting_init = 0;
@@ -483,15 +538,11 @@
       $display("in_ready rose %0d edges after core_rst_n was released", init_edges);
       if (!all_ready)
         fail("in_ready did not rise on every port together after initialization");
-      if (init_edges < 128)
-        fail($sformatf("in_ready rose %0d edges after reset, before the 128-cycle clearing", init_edges));
+      if (init_edges < 132)
+        fail($sformatf("in_ready rose %0d edges after reset, before the clearing ended", init_edges));
       count_first_takes = 1;
       first_take_count = 0;
     end
-    else if (waiting_init && edge_count - release_edge > 200 && core_rst_n === 1'b1) begin
-      waiting_init = 0;
-      fail("in_ready did not rise within 200 cycles of core_rst_n release");
-    end
 
     // Output port
     if (judge_core && core_rst_n === 1'b1) begin
@@ -552,6 +603,8 @@
         last_progress = cycle;
         if (count_first_takes)
           first_take_count++;
+        if (first_take_edge < 0)
+          first_take_edge = edge_count + 1;
         if (measure_latency)
           last_take[sequence_key(fragment_group(fragment), fragment_seq(fragment))] = edge_count + 1;
       end
@@ -665,6 +718,26 @@
     wait_cycles(settle);
   endtask
 
+  // Follow a CONTROL write from the core_clk edge count at the reg_clk edge that took it
+  // With core_clk at four times reg_clk or faster the write is performed at the fourth core_clk edge after that
+  // edge, whatever the phase of reg_clk, and in_ready follows two edges later. At other periods only the bounds
+  // are judged.
+  function automatic void control_write_taken(bit enable, longint taken);
+    longint from;
+    if (enable) begin
+      close_edge = -1;
+      if (ready_from < 0) begin
+        from = core_exact ? taken + 6 : taken + 3;
+        if (from < release_edge + 132)
+          from = release_edge + 132;
+        ready_from = from;
+        waiting_open = 1;
+      end
+    end
+    else if (ready_from >= 0 && close_edge < 0)
+      close_edge = core_exact ? taken + 6 : taken + 9;
+  endfunction
+
   // Register access, four-phase
   task automatic csr_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] rdata);
     int waited;
@@ -678,11 +751,24 @@
     csr_addr = address;
     csr_wdata = data;
     csr_req = 1;
+
+    // Note the edges that take the request, in both clocks
+    // A core_clk edge in the 10 ps after the reg_clk edge already samples the request, so it is not counted.
+    @(posedge reg_clk);
+    #0.01;
+    take_core_edge = core_rise_ps > reg_rise_ps ? edge_count - 1 : edge_count;
+    take_reg_edge = reg_edge;
+    if (write && {address[11:2], 2'b00} == ADDR_CONTROL && core_rst_n === 1'b1)
+      control_write_taken(data[0], take_core_edge);
     waited = 0;
     do begin
       @(negedge reg_clk);
       waited++;
     end while (csr_ack !== 1'b1 && waited < 400);
+    ack_reg_edge = reg_edge;
+    ack_all_ready = 1;
+    for (int p = 0; p < PORTS; p++)
+      ack_all_ready &= in_ready[p] === 1'b1;
     rdata = csr_rdata;
     if (csr_ack !== 1'b1)
       fail($sformatf("no csr_ack for the access to 0x%03h", address));
@@ -741,6 +827,9 @@
       fail("csr_ack still high just after core_rst_n fell");
     model.reset();
     reset_sender();
+    ready_from = -1;
+    close_edge = -1;
+    waiting_open = 0;
     if (port_judged)
       $display("register port: the reset rule is no longer judged, because a core reset came");
     port_judged = 0;
@@ -762,6 +851,11 @@
       @(posedge core_clk);
   endtask
 
+  // Open the ingress ports, which a core reset closes
+  task automatic open_ingress();
+    csr_write_register(ADDR_CONTROL, 1);
+  endtask
+
   task automatic assert_reg_reset();
     @(posedge reg_clk);
     #1.07;
@@ -1313,7 +1407,7 @@
     send_in_order(9, f);
     wait_idle(30);
     expect_outcomes(3, 4, 0, "above the last index and a second last flag");
-    csr_expect(ADDR_FIRST_ERROR, {1'b1, 5'd0, 2'd1, 1'b0, 7'd101, 7'd0, 9'd35}, "FIRST_ERROR, odd handle");
+    csr_expect(ADDR_FIRST_ERROR, first_error_of(KIND_DUPLICATE, 101, 5, 35), "FIRST_ERROR, odd handle");
     check_registers("above the last index");
 
     // A last fragment below a taken index (5, then 2 with last, then 0 and 1) must not complete
@@ -1347,7 +1441,7 @@
     send_in_order(6, f);
     wait_idle(30);
     expect_outcomes(2, 0, 2, "open packet with another group or sequence");
-    csr_expect(ADDR_FIRST_ERROR, {1'b1, 5'd0, 2'd2, 1'b0, 7'd103, 7'd0, 9'd81}, "FIRST_ERROR after a late fragment");
+    csr_expect(ADDR_FIRST_ERROR, first_error_of(KIND_LATE_FRAGMENT, 103, 1, 81), "FIRST_ERROR after a late fragment");
     csr_expect(ADDR_STATUS, 32'h102, "STATUS after a late fragment");
     check_registers("open packet with another group or sequence");
 
@@ -1557,10 +1651,10 @@
     first_after = -1;
     lead_low = -1;
     lead_high = -1;
-    f = '{fragment_of(176, 0, 0, 111, 0), fragment_of(178, 0, 0, 111, 1)};
+    f = '{fragment_of(176, 6, 0, 111, 0), fragment_of(178, 3, 0, 111, 1)};
     send_in_order(0, f);
     wait_idle(30);
-    push_fragment(0, fragment_of(176, 0, 0, 111, 0));
+    push_fragment(0, fragment_of(176, 6, 0, 111, 0));
     wait_idle(30);
     previous = 0;
     seen[0] = 0;
@@ -1594,7 +1688,7 @@
         end
         begin
           repeat (k + lead - SWEEP_LEAD) @(posedge core_clk);
-          push_fragment(0, fragment_of(handle, 0, 0, 111, handle == 176 ? 0 : 1));
+          push_fragment(0, fragment_of(handle, handle == 176 ? 6 : 3, 0, 111, handle == 176 ? 0 : 1));
         end
       join
       if (taken_edge + 1 != sample_edge)
@@ -1620,8 +1714,9 @@
         default: begin
           csr_read(ADDR_FIRST_ERROR, data);
           outcome = data[31];
-          if (data != 0 && data != {1'b1, 5'd0, 2'd1, 1'b0, 7'd111, 7'd0, 9'(handle)})
-            fail($sformatf("sweep %0d: FIRST_ERROR read 0x%08h, expected empty or handle %0d", k, data, handle));
+          if (data != 0 && data != first_error_of(KIND_DUPLICATE, 111, handle == 176 ? 6 : 3, 9'(handle)))
+            fail($sformatf("sweep %0d: FIRST_ERROR read 0x%08h, expected empty or handle %0d with its index", k, data,
+                           handle));
           model.first_error = data;
         end
       endcase
@@ -1718,7 +1813,7 @@
   task automatic test_core_reset();
     bit [31:0] data;
     bit [31:0] kept;
-    bit        cleared_before;
+    longint    performed;
     bit [71:0] f [$];
 
     for (int h = 500; h < 512; h++)
@@ -1764,6 +1859,7 @@
     join
     if (data !== 0)
       fail($sformatf("read in flight across a core reset gave 0x%08h, expected the reset value 0", data));
+    open_ingress();
     core_reset_after("first reset");
     check_registers("after the first core reset");
 
@@ -1785,15 +1881,16 @@
       end
     join
     model.write_register(ADDR_DUPLICATES, 32'h5A5A);
-    cleared_before = init_seen;
     csr_read(ADDR_STATUS, data);
-    if (!init_seen && data !== 32'h0)
+    performed = take_core_edge + 4 - release_edge;
+    if (performed < 126 && data !== 32'h0)
       fail($sformatf("STATUS read during the clearing gave 0x%08h, expected 0", data));
-    if (cleared_before && data !== 32'h100)
+    if (performed > 134 && data !== 32'h100)
       fail($sformatf("STATUS read after the clearing gave 0x%08h, expected 0x100", data));
     if (data !== 32'h0 && data !== 32'h100)
       fail($sformatf("STATUS read around the end of the clearing gave 0x%08h", data));
-    $display("core_reset: STATUS read 0x%08h, acknowledged %s in_ready rose", data, init_seen ? "after" : "before");
+    $display("core_reset: STATUS read 0x%08h, performed about %0d edges after core_rst_n rose", data, performed);
+    open_ingress();
     core_reset_after("second reset");
     check_registers("after the second core reset");
 
@@ -1822,6 +1919,7 @@
     csr_req = 0;
     while (csr_ack !== 1'b0)
       @(negedge reg_clk);
+    open_ingress();
     core_reset_after("third reset");
     check_registers("after the third core reset");
 
@@ -2014,6 +2112,433 @@
     check_registers("reg_reset");
   endtask
 
+  // Raise a CONTROL write so that reg_clk takes it at core_clk edge `at` or just after, with the ports idle
+  // A write of 1 must raise every in_ready exactly where the clearing and the write give, take the presented
+  // fragments at the next edge, and show in_ready high when csr_ack rises if the write decided the rise.
+  // A write of 0 must keep in_ready high up to the fifth edge after the one that took it.
+  task automatic timed_control_write(bit enable, longint at, string what);
+    longint from;
+    longint rise;
+    bit     was_open;
+    bit     offered;
+    string  order;
+    do begin
+      @(posedge reg_clk);
+      #0.01;
+    end while (reg_rise_core_edge(time_ps()) < at);
+    was_open = ready_from >= 0 && close_edge < 0;
+    offered = queued_fragments() > 0;
+    first_take_edge = -1;
+    csr_write_register(ADDR_CONTROL, 32'(enable));
+    if (clock_exact && ack_reg_edge != take_reg_edge + 4)
+      fail($sformatf("%s: csr_ack rose at reg_clk edge %0d, the fourth after edge %0d that took the write is %0d",
+                     what, ack_reg_edge, take_reg_edge, take_reg_edge + 4));
+    if (!enable) begin
+      wait_cycles(8);
+      $display("%s: write of 0 taken at edge %0d, in_ready last high at edge %0d", what, take_core_edge,
+               all_ready_last);
+      if (core_exact && all_ready_last != take_core_edge + 5)
+        fail($sformatf("%s: in_ready last high at edge %0d, expected %0d", what, all_ready_last, take_core_edge + 5));
+      return;
+    end
+    if (was_open) begin
+      wait_cycles(10);
+      if (ready_from < 0 || all_ready_last < edge_count - 2)
+        fail($sformatf("%s: a write of 1 with the ports open changed in_ready", what));
+      return;
+    end
+    from = take_core_edge + 6;
+    while (waiting_open)
+      @(posedge core_clk);
+    wait_cycles(2);
+    rise = ready_from;
+    order = ack_all_ready ? "after" : "before";
+    $display("%s: write taken at edge %0d (%0d after core_rst_n rose), in_ready high from edge %0d, first fragment taken at edge %0d, csr_ack rose %s in_ready",
+             what, take_core_edge, take_core_edge - release_edge, rise, first_take_edge, order);
+    if (core_exact && offered && first_take_edge != rise + 1)
+      fail($sformatf("%s: first fragment taken at edge %0d, expected %0d", what, first_take_edge, rise + 1));
+    if (from >= release_edge + 132 && !ack_all_ready)
+      fail($sformatf("%s: csr_ack rose before in_ready for a write taken after the clearing", what));
+  endtask
+
+  // One fragment on every port, presented until a port takes it
+  task automatic present_on_every_port(int handle_base, int group_base);
+    for (int p = 0; p < PORTS; p++)
+      send_packet(handle_base + p, group_base + p, 1, 0, p);
+    for (int p = 0; p < PORTS; p++)
+      presented[p] = 1;
+  endtask
+
+  // Core reset, released so that a reg_clk edge falls just after core_clk edge `offset` after the release
+  // The release edge picks which edges of the clearing can take a write. The reg_clk edge is found from the times
+  // of both clocks' edges, so that the alignment holds at any phase of reg_clk against core_clk.
+  task automatic core_reset_aligned(int offset);
+    assert_core_reset();
+    wait_cycles(12);
+    @(posedge reg_clk);
+    #0.01;
+    while (reg_rise_core_edge(core_rise_ps + (1 + offset) * core_period_ps) != edge_count + 1 + offset) begin
+      @(posedge core_clk);
+      #0.01;
+    end
+    release_core_reset();
+  endtask
+
+  // Writes to CONTROL around the end of the clearing
+  // core_reset_aligned and timed_control_write place each write from the times of both clocks' edges, and its
+  // edges count from the core_clk edge that takes it, so each lands on its edge at any phase of reg_clk.
+  task automatic ingress_opening_sweep();
+    int offset [10];
+    offset = '{-100, -8, -3, -2, -1, 0, 1, 2, 3, 8};
+    for (int i = 0; i < 10; i++) begin
+      longint target;
+      core_reset_aligned(126 + offset[i]);
+      present_on_every_port(200, 80);
+      target = release_edge + 126 + offset[i];
+      timed_control_write(1, target, $sformatf("ingress: write %0d edges from the end of the clearing", offset[i]));
+      if (core_exact && take_core_edge != target)
+        fail($sformatf("ingress: write meant for edge %0d was taken at edge %0d", target, take_core_edge));
+      if (core_exact && ready_from != release_edge + 132 + (offset[i] > 0 ? offset[i] : 0))
+        fail($sformatf("ingress: write %0d edges from the end of the clearing gives edge %0d", offset[i],
+                       ready_from - release_edge));
+      core_reset_after($sformatf("ingress, write %0d edges from the end of the clearing", offset[i]));
+      expect_outcomes(PORTS, 0, 0, "ingress opening sweep");
+    end
+    check_registers("ingress opening sweep");
+  endtask
+
+  task automatic test_ingress();
+    longint start;
+    bit [31:0] kept;
+
+    // Ports stay closed after the clearing until CONTROL is written
+    $display("ingress: no write after the first core reset");
+    out_ready_mode = READY_HIGH;
+    present_on_every_port(100, 40);
+    while (edge_count < release_edge + 300)
+      @(posedge core_clk);
+    if (init_seen || fragments_taken != 0 || queued_fragments() != PORTS)
+      fail($sformatf("ingress: %0d fragments taken with CONTROL.ingress_enable at its reset value",
+                     fragments_taken));
+    csr_expect(ADDR_STATUS, 32'h100, "STATUS after the clearing with the ports closed");
+    csr_expect(ADDR_CONTROL, 0, "CONTROL after the clearing");
+    csr_expect(ADDR_ID, ID_VALUE, "ID");
+    timed_control_write(1, edge_count + 8, "ingress: write after the clearing");
+    wait_init();
+    wait_idle(20);
+    expect_outcomes(PORTS, 0, 0, "ingress: first write after the clearing");
+    check_registers("ingress: first write after the clearing");
+
+    // Close and reopen on idle ports
+    $display("ingress: close and reopen");
+    timed_control_write(0, edge_count + 8, "ingress: close");
+    present_on_every_port(120, 60);
+    wait_cycles(100);
+    if (queued_fragments() != PORTS)
+      fail("ingress: fragments were taken after a write of 0");
+    csr_expect(ADDR_CONTROL, 0, "CONTROL after a write of 0");
+    timed_control_write(1, edge_count + 8, "ingress: reopen");
+    wait_idle(20);
+    expect_outcomes(PORTS, 0, 0, "ingress: reopened");
+    timed_control_write(1, edge_count + 8, "ingress: write of 1 while open");
+    check_registers("ingress: close and reopen");
+
+    // Write at every edge around the end of the clearing
+    $display("ingress: writes around the end of the clearing");
+    ingress_opening_sweep();
+
+    // Core reset in mid-traffic with the ports open
+    $display("ingress: core reset in mid-traffic with the ports open");
+    for (int h = 500; h < 512; h++)
+      handle_reserved[h] = 1;
+    for (int g = 120; g < 128; g++)
+      group_reserved[g] = 1;
+    push_fragment(0, fragment_of(500, 5, 0, 120, 0));
+    push_fragment(1, fragment_of(500, 5, 0, 120, 0));
+    valid_gap_percent = 10;
+    create_percent = 60;
+    max_outstanding = 64;
+    out_ready_mode = READY_RANDOM;
+    out_ready_percent = 80;
+    traffic_mode = TRAFFIC_RANDOM;
+    wait_cycles(800);
+    csr_expect(ADDR_FIRST_ERROR, first_error_of(KIND_DUPLICATE, 120, 5, 500), "FIRST_ERROR before the core reset");
+    csr_expect(ADDR_CONTROL, 1, "CONTROL before the core reset");
+    traffic_mode = TRAFFIC_NONE;
+    assert_core_reset();
+    out_ready_mode = READY_HIGH;
+    wait_cycles(20);
+    present_on_every_port(140, 20);
+    release_core_reset();
+    csr_expect(ADDR_FIRST_ERROR, 0, "FIRST_ERROR in the first access after the core reset");
+    csr_expect(ADDR_CONTROL, 0, "CONTROL after a core reset with the ports open");
+    while (edge_count < release_edge + 250)
+      @(posedge core_clk);
+    if (init_seen || queued_fragments() != PORTS)
+      fail("ingress: fragments were taken after the core reset before CONTROL was written");
+    csr_expect(ADDR_STATUS, 32'h100, "STATUS after the clearing, ports closed");
+    timed_control_write(1, edge_count + 8, "ingress: write after a core reset in mid-traffic");
+    core_reset_after("ingress, core reset in mid-traffic");
+    traffic_mode = TRAFFIC_RANDOM;
+    out_ready_mode = READY_RANDOM;
+    wait_cycles(800);
+    traffic_mode = TRAFFIC_NONE;
+    out_ready_mode = READY_HIGH;
+    wait_idle(40);
+    if (packets_outstanding != 0)
+      fail($sformatf("ingress: %0d packets never left after the core reset", packets_outstanding));
+    for (int i = 0; i < 3; i++)
+      outcome_count[i] = 0;
+    check_registers("ingress: core reset in mid-traffic");
+
+    // Register-port reset alone in mid-traffic
+    $display("ingress: register-port reset in mid-traffic with the ports open");
+    push_fragment(3, fragment_of(502, 3, 0, 121, 0));
+    push_fragment(4, fragment_of(502, 3, 0, 121, 0));
+    csr_write_register(ADDR_LATE_FRAGMENTS, 32'h4321);
+    traffic_mode = TRAFFIC_RANDOM;
+    out_ready_mode = READY_RANDOM;
+    wait_cycles(600);
+    csr_read(ADDR_FIRST_ERROR, kept);
+    if (kept !== first_error_of(KIND_DUPLICATE, 121, 3, 502))
+      fail($sformatf("ingress: FIRST_ERROR read 0x%08h before the register-port reset", kept));
+    start = fragments_taken;
+    assert_reg_reset();
+    wait_reg_cycles(12);
+    release_reg_reset();
+    csr_expect(ADDR_CONTROL, 1, "CONTROL in the first access after the register-port reset");
+    if (fragments_taken == start)
+      fail("ingress: no fragment was taken during the register-port reset");
+    $display("ingress: %0d fragments taken from the register-port reset to the first access after it",
+             fragments_taken - start);
+    csr_expect(ADDR_FIRST_ERROR, kept, "FIRST_ERROR kept through the register-port reset");
+    csr_expect(ADDR_LATE_FRAGMENTS, 32'h4321, "LATE_FRAGMENTS kept through the register-port reset");
+    start = fragments_taken;
+    wait_cycles(600);
+    if (fragments_taken == start)
+      fail("ingress: traffic stopped after the register-port reset");
+    traffic_mode = TRAFFIC_NONE;
+    out_ready_mode = READY_HIGH;
+    wait_idle(40);
+    if (packets_outstanding != 0)
+      fail($sformatf("ingress: %0d packets never left after the register-port reset", packets_outstanding));
+    check_registers("ingress: register-port reset in mid-traffic");
+  endtask
+
+  // Clear FIRST_ERROR by a write of any value
+  task automatic clear_first_error(string what);
+    csr_write_register(ADDR_FIRST_ERROR, $urandom);
+    csr_expect(ADDR_FIRST_ERROR, 0, $sformatf("%s, FIRST_ERROR cleared by a write", what));
+  endtask
+
+  // Check FIRST_ERROR, then send a second error that must leave it as it is
+  task automatic expect_first_error(int kind, int group, int index, int handle, string what);
+    bit [31:0] expected;
+    expected = first_error_of(kind, 7'(group), 3'(index), 9'(handle));
+    if (model.first_error !== expected)
+      fail($sformatf("%s: the model holds FIRST_ERROR 0x%08h, the case expects 0x%08h", what, model.first_error,
+                     expected));
+    csr_expect(ADDR_FIRST_ERROR, expected, what);
+
+    // Send a duplicate of another index on the spare packet of the other lane
+    push_fragment(random_below(PORTS), fragment_of(301 - handle % 2, (index + 3) % 7, 0, 91 - handle % 2, 0));
+    wait_idle(30);
+    csr_expect(ADDR_FIRST_ERROR, expected, $sformatf("%s, kept through a second error", what));
+  endtask
+
+  // Errors of each kind and each late rule on one lane, each with an index of its own
+  task automatic first_error_cases(int lane);
+    int h;
+    int g;
+    string where;
+    bit [71:0] f [$];
+    h = 200 + lane;
+    g = 10 * lane;
+    where = $sformatf("lane %0d", lane);
+
+    // Duplicate of a taken index
+    clear_first_error({where, ", duplicate"});
+    f = '{fragment_of(h, 5, 0, g, 0), fragment_of(h, 5, 0, g, 0)};
+    send_in_order(lane + 2, f);
+    wait_idle(30);
+    expect_first_error(KIND_DUPLICATE, g, 5, h, {where, ": duplicate of index 5"});
+
+    // Duplicate above the last index
+    clear_first_error({where, ", duplicate above the last index"});
+    f = '{fragment_of(h + 2, 2, 1, g + 1, 0), fragment_of(h + 2, 6, 0, g + 1, 0)};
+    send_in_order(lane + 4, f);
+    wait_idle(30);
+    expect_first_error(KIND_DUPLICATE, g + 1, 6, h + 2, {where, ": index 6 above last index 2"});
+
+    // Late by the first rule: the packet is complete and waits for its turn
+    clear_first_error({where, ", complete packet not yet released"});
+    f = '{fragment_of(h + 4, 0, 0, g + 2, 1), fragment_of(h + 4, 1, 1, g + 2, 1)};
+    send_in_order(lane + 6, f);
+    wait_idle(30);
+    push_fragment(lane + 8, fragment_of(h + 4, 4, 0, g + 2, 1));
+    wait_idle(30);
+    expect_first_error(KIND_LATE_FRAGMENT, g + 2, 4, h + 4, {where, ": index 4 of a complete packet that waits"});
+
+    // Late by the second rule: the packet has left and the handle keeps its group and sequence
+    clear_first_error({where, ", packet that has left"});
+    push_fragment(lane + 10, fragment_of(h + 6, 0, 1, g + 2, 0));
+    wait_idle(30);
+    if (model.released.size() != 0 || model.complete[h + 4])
+      fail($sformatf("%s: the waiting packet did not leave", where));
+    push_fragment(lane + 12, fragment_of(h + 4, 3, 0, g + 2, 1));
+    wait_idle(30);
+    expect_first_error(KIND_LATE_FRAGMENT, g + 2, 3, h + 4, {where, ": index 3 of a packet that has left"});
+
+    // Late by the third rule: the handle is open with another sequence
+    clear_first_error({where, ", open packet of another sequence"});
+    f = '{fragment_of(h + 8, 0, 0, g + 3, 0), fragment_of(h + 8, 7, 0, g + 3, 5), fragment_of(h + 8, 1, 1, g + 3, 0)};
+    send_in_order(lane + 14, f);
+    wait_idle(30);
+    expect_first_error(KIND_LATE_FRAGMENT, g + 3, 7, h + 8, {where, ": index 7 of another sequence"});
+
+    // Late packet completed by a fragment of a non-zero index
+    clear_first_error({where, ", late packet"});
+    f = '{fragment_of(h + 10, 0, 0, g + 4, 8), fragment_of(h + 10, 3, 1, g + 4, 8), fragment_of(h + 10, 2, 0, g + 4, 8),
+          fragment_of(h + 10, 1, 0, g + 4, 8)};
+    send_in_order(lane, f);
+    wait_idle(40);
+    model.dropped.delete();
+    expect_first_error(KIND_LATE_PACKET, g + 4, 0, h + 10, {where, ": late packet completed by index 1"});
+    clear_first_error({where, ", end of the cases"});
+    check_registers({"first_error: ", where});
+  endtask
+
+  // Two errors, the lane 1 error taken `offset` edges after the lane 0 error
+  // Both errors count core_clk edges from each other, after FIRST_ERROR was cleared and read back, so the phase of
+  // reg_clk does not enter.
+  // Lane 1's fragment goes to the lower port, so that a port order would pick it where the two meet.
+  task automatic lane_pair(bit [71:0] lane0_error, bit [71:0] lane1_error, int offset, output bit [31:0] data);
+    clear_first_error("lane pair");
+    wait_cycles(4);
+    if (offset >= 0) begin
+      push_fragment(9, lane0_error);
+      wait_cycles(offset);
+      push_fragment(0, lane1_error);
+    end
+    else begin
+      push_fragment(0, lane1_error);
+      wait_cycles(-offset);
+      push_fragment(9, lane0_error);
+    end
+    wait_idle(30);
+    csr_read(ADDR_FIRST_ERROR, data);
+  endtask
+
+  // FIRST_ERROR must hold one whole error at every offset, and lane 0's where the two meet in one cycle
+  task automatic lane_sweep(string what, bit [71:0] lane0_error, int lane0_kind, bit [71:0] lane1_error,
+                            int lane1_kind);
+    bit [31:0] lane0_value;
+    bit [31:0] lane1_value;
+    bit [31:0] data;
+    bit        lane0_seen;
+    string     holder;
+    lane0_value = first_error_of(lane0_kind, fragment_group(lane0_error), fragment_index(lane0_error),
+                                 fragment_handle(lane0_error));
+    lane1_value = first_error_of(lane1_kind, fragment_group(lane1_error), fragment_index(lane1_error),
+                                 fragment_handle(lane1_error));
+    lane0_seen = 0;
+    for (int offset = -3; offset <= 3; offset++) begin
+      lane_pair(lane0_error, lane1_error, offset, data);
+      holder = data == lane0_value ? "lane 0" : data == lane1_value ? "lane 1" : "neither";
+      $display("first_error: %s, lane 1 error %0d edges after lane 0: FIRST_ERROR 0x%08h (%s)", what, offset, data,
+               holder);
+      if (data != lane0_value && data != lane1_value)
+        fail($sformatf("%s, offset %0d: FIRST_ERROR 0x%08h is neither lane 0's 0x%08h nor lane 1's 0x%08h", what,
+                       offset, data, lane0_value, lane1_value));
+      if (offset == 0 && data != lane0_value)
+        fail($sformatf("%s: errors of both lanes in one cycle gave 0x%08h, expected lane 0's 0x%08h", what, data,
+                       lane0_value));
+      if (offset == -3 && data != lane1_value)
+        fail($sformatf("%s: a lane 1 error three cycles earlier gave 0x%08h, expected 0x%08h", what, data,
+                       lane1_value));
+      if (lane0_seen && data != lane0_value)
+        fail($sformatf("%s, offset %0d: lane 1 captured after a smaller offset gave lane 0", what, offset));
+      lane0_seen |= data == lane0_value;
+    end
+    model.first_error = data;
+  endtask
+
+  // A lane error against a late packet, with the lane error moved one edge at a time
+  // As in the lane sweep, the offset counts core_clk edges between the two fragments, after FIRST_ERROR was
+  // cleared and read back, so the phase of reg_clk does not enter.
+  // The lane error wins up to the cycle in which the late packet is caught, and the late packet after it.
+  task automatic late_packet_sweep();
+    bit [31:0] lane_value;
+    bit [31:0] packet_value;
+    bit [31:0] data;
+    bit        packet_seen;
+    string     holder;
+    lane_value = first_error_of(KIND_DUPLICATE, 93, 5, 231);
+    packet_seen = 0;
+    for (int offset = 0; offset <= 12; offset++) begin
+      packet_value = first_error_of(KIND_LATE_PACKET, 92, 0, 230);
+      clear_first_error("late packet sweep");
+      push_fragment(4, fragment_of(230, 0, 0, 92, 8 + offset));
+      wait_idle(20);
+      push_fragment(6, fragment_of(230, 1, 1, 92, 8 + offset));
+      wait_cycles(offset);
+      push_fragment(1, fragment_of(231, 5, 0, 93, 0));
+      wait_idle(40);
+      model.dropped.delete();
+      csr_read(ADDR_FIRST_ERROR, data);
+      holder = data == lane_value ? "duplicate" : data == packet_value ? "late packet" : "neither";
+      $display("first_error: duplicate %0d edges after the fragment that completes a late packet: 0x%08h (%s)",
+               offset, data, holder);
+      if (data != lane_value && data != packet_value)
+        fail($sformatf("late packet sweep, offset %0d: FIRST_ERROR 0x%08h is neither the duplicate 0x%08h nor the late packet 0x%08h",
+                       offset, data, lane_value, packet_value));
+      if (packet_seen && data != packet_value)
+        fail($sformatf("late packet sweep, offset %0d: the duplicate won after a smaller offset gave the late packet",
+                       offset));
+      packet_seen |= data == packet_value;
+      if (offset == 0 && data != lane_value)
+        fail("late packet sweep: the late packet was captured ahead of a duplicate taken with its last fragment");
+    end
+    if (!packet_seen)
+      fail("late packet sweep: the late packet was never captured, so the sweep did not cross it");
+    model.first_error = data;
+  endtask
+
+  task automatic test_first_error();
+    bit [71:0] f [$];
+    $display("first_error: FIRST_ERROR.index for each error");
+    out_ready_mode = READY_HIGH;
+    csr_expect(ADDR_FIRST_ERROR, 0, "FIRST_ERROR after the core reset");
+
+    // Spare packets for second errors, indices 0 to 6 taken
+    for (int i = 0; i < 7; i++) begin
+      push_fragment(i, fragment_of(300, i, 0, 90, 0));
+      push_fragment(i + 8, fragment_of(301, i, 0, 91, 0));
+    end
+    wait_idle(30);
+    expect_outcomes(14, 0, 0, "spare packets");
+    first_error_cases(0);
+    first_error_cases(1);
+
+    // Errors of both lanes in one cycle
+    $display("first_error: errors of both lanes in one cycle");
+    f = '{fragment_of(210, 2, 0, 70, 0), fragment_of(211, 0, 0, 71, 0), fragment_of(212, 0, 0, 72, 0),
+          fragment_of(213, 7, 0, 73, 0), fragment_of(231, 5, 0, 93, 0)};
+    send_in_order(3, f);
+    wait_idle(30);
+    lane_sweep("lane 0 duplicate, lane 1 late", fragment_of(210, 2, 0, 70, 0), KIND_DUPLICATE,
+               fragment_of(211, 6, 0, 71, 3), KIND_LATE_FRAGMENT);
+    lane_sweep("lane 0 late, lane 1 duplicate", fragment_of(212, 1, 0, 72, 4), KIND_LATE_FRAGMENT,
+               fragment_of(213, 7, 0, 73, 0), KIND_DUPLICATE);
+    late_packet_sweep();
+    for (int i = 0; i < 3; i++)
+      outcome_count[i] = 0;
+
+    // Clear by write
+    clear_first_error("end");
+    check_registers("first_error");
+  endtask
+
   // Sequencer
   initial begin
     test_name = "workload";
@@ -2063,6 +2588,18 @@
     port_window = 0;
     port_closing = 0;
     port_judged = core_period > 1.2375 && core_period < 1.2625;
+    clock_exact = port_judged;
+    core_exact = core_period < 1.2625;
+    ready_from = -1;
+    close_edge = -1;
+    waiting_open = 0;
+    open_edges = 0;
+    take_core_edge = -1;
+    take_reg_edge = -1;
+    ack_reg_edge = -1;
+    ack_all_ready = 0;
+    all_ready_last = -1;
+    first_take_edge = 0;
     port_fast = core_period <= 1.2375;
     if (port_fast)
       $display("register port: the reset rule is judged as a bound at a core_clk period of %.3f ns", core_period);
@@ -2102,6 +2639,8 @@
       "random": max_cycles = 60000;
       "slots": max_cycles = 40000;
       "errors": max_cycles = 60000;
+      "ingress": max_cycles = 30000;
+      "first_error": max_cycles = 30000;
       default: max_cycles = 40000;
     endcase
     $display("test %s, seed %0d, core_clk period %.3f ns", test_name, seed, core_period);
@@ -2116,8 +2655,15 @@
     #1.9;
     reg_rst_n = 1;
     release_core_reset();
-    wait_init();
-    wait_cycles(2);
+
+    // Check the reset values, then open the ports during the clearing
+    csr_expect(ADDR_CONTROL, 0, "CONTROL after the core reset");
+    if (test_name != "ingress") begin
+      open_ingress();
+      wait_init();
+      wait_cycles(2);
+    end
+    csr_expect(ADDR_ID, ID_VALUE, "ID");
 
     case (test_name)
       "workload": test_workload();
@@ -2129,6 +2675,8 @@
       "errors": test_errors();
       "core_reset": test_core_reset();
       "reg_reset": test_reg_reset();
+      "ingress": test_ingress();
+      "first_error": test_first_error();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/rob_model.sv
+++ b/tb/rob_model.sv
@@ -24,7 +24,7 @@
   localparam bit [11:0] ADDR_LATE_FRAGMENTS = 12'h01C;
   localparam bit [11:0] ADDR_LATE_PACKETS = 12'h020;
 
-  localparam bit [31:0] ID_VALUE = 32'h524F4201;
+  localparam bit [31:0] ID_VALUE = 32'h524F4202;
 
   // Fragment descriptor fields
   function automatic bit [8:0] fragment_handle(bit [71:0] d);
@@ -55,6 +55,11 @@
     return d[71:54];
   endfunction
 
+  // FIRST_ERROR fields
+  function automatic bit [31:0] first_error_of(int kind, bit [6:0] group, bit [2:0] index, bit [8:0] handle);
+    return {1'b1, 5'd0, 2'(kind), 1'b0, group, 4'd0, index, handle};
+  endfunction
+
   function automatic bit [71:0] make_fragment(bit [8:0] handle, bit [2:0] index, bit last, bit [17:0] buffer,
                                               bit [15:0] length, bit [6:0] group, bit [17:0] seq);
     return {seq, group, length, buffer, last, index, handle};
@@ -140,7 +145,7 @@
       end
       released.delete();
       dropped.delete();
-      ingress_enable = 1;
+      ingress_enable = 0;
       status_bits = 0;
       first_error = 0;
       fragments = 0;
@@ -162,10 +167,10 @@
         entry[h][i] = 0;
     endfunction
 
-    local function void record_error(int kind, bit [6:0] group, bit [8:0] handle);
+    local function void record_error(int kind, bit [6:0] group, bit [2:0] index, bit [8:0] handle);
       status_bits[kind - 1] = 1;
       if (!first_error[31])
-        first_error = {1'b1, 5'd0, 2'(kind), 1'b0, group, 7'd0, handle};
+        first_error = first_error_of(kind, group, index, handle);
     endfunction
 
     // Check one fragment in the order of the error table
@@ -187,7 +192,7 @@
           (!open_packet[h] && previous_valid[h] && previous_group[h] == group && previous_seq[h] == seq) ||
           (open_packet[h] && (context_group[h] != group || context_seq[h] != seq))) begin
         late_fragments++;
-        record_error(KIND_LATE_FRAGMENT, group, h);
+        record_error(KIND_LATE_FRAGMENT, group, index, h);
         return OUTCOME_LATE;
       end
 
@@ -198,7 +203,7 @@
           (last && last_known[h]) ||
           (last && (arrived[h] & above) != 0)) begin
         duplicates++;
-        record_error(KIND_DUPLICATE, group, h);
+        record_error(KIND_DUPLICATE, group, index, h);
         return OUTCOME_DUPLICATE;
       end
 
@@ -232,7 +237,7 @@
       distance = seq - expected_seq[group];
       if (distance >= WINDOW || held[group][seq % WINDOW]) begin
         late_packets++;
-        record_error(KIND_LATE_PACKET, group, h);
+        record_error(KIND_LATE_PACKET, group, 3'd0, h);
         free_handle(h);
         dropped.push_back(h);
         return;
