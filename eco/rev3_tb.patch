--- a/tb/alkaid_rob_tb.sv
+++ b/tb/alkaid_rob_tb.sv
@@ -1931,6 +1931,9 @@
     out_ready_mode = READY_HIGH;
     wait_idle(40);
     check_registers("core_reset");
+
+    // Move a core reset over a read and a write
+    test_core_reset_sweep();
   endtask
 
   // Short register reset across one read
@@ -2539,6 +2542,312 @@
     check_registers("first_error");
   endtask
 
+  // Core reset sweeps over one register access
+  // Offset k places the fall of core_rst_n 0.37 of a cycle after core_clk edge k - RESET_SWEEP_LEAD, counted from the
+  // edge that first samples the access, as in the concurrency sweeps. The outcome depends on a reg_clk edge, the one
+  // at which csr_ack rises, and at a ratio such as 4.5 that edge moves against the core_clk edges with the phase
+  // of reg_clk. Every access of a sweep therefore starts a whole number of both clocks' common periods after the
+  // first one, so that all of them meet the clocks at one phase.
+  localparam int RESET_SWEEP_LEAD = 4;
+  localparam int RESET_SWEEP_AFTER = 3;
+  localparam int RESET_SWEEP_LIMIT = 40;
+
+  // Time of the last rise of csr_ack, in ps
+  longint csr_ack_rise_ps;
+
+  always @(posedge csr_ack)
+    csr_ack_rise_ps = time_ps();
+
+  // Time of the n-th core_clk rising edge after a time, from the last edge and the period
+  function automatic longint core_rise_after(longint at_ps, int n);
+    if ((at_ps - core_rise_ps) % core_period_ps == 0)
+      fail($sformatf("core_reset_sweep: core_rst_n rises with a core_clk edge at %0d ps", at_ps));
+    return core_rise_ps + ((at_ps - core_rise_ps) / core_period_ps + n) * core_period_ps;
+  endfunction
+
+  // Time of the n-th reg_clk rising edge after a time, from the last edge
+  function automatic longint reg_rise_after(longint at_ps, int n);
+    if ((at_ps - reg_rise_ps) % REG_PERIOD_PS == 0)
+      fail($sformatf("core_reset_sweep: a reg_clk edge falls at %0d ps with a core_clk edge; choose another +reg_start_ns",
+                     at_ps));
+    return reg_rise_ps + ((at_ps - reg_rise_ps) / REG_PERIOD_PS + n) * REG_PERIOD_PS;
+  endfunction
+
+  function automatic longint greatest_divisor(longint a, longint b);
+    while (b != 0) begin
+      longint rest;
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return a;
+  endfunction
+
+  // One access with or without a core reset placed against it
+  // The access starts at a falling reg_clk edge, raises csr_req at the second falling edge after it and holds it
+  // until csr_ack is high after the release. core_rst_n is low for four reg_clk cycles, the interface's minimum.
+  // take_ps is the reg_clk edge that takes the request, sample_ps the first core_clk edge after it, and
+  // before_ps the rise of csr_ack before the reset, or -1. The table's two csr_ack edges are counted from the
+  // times of both clocks' edges at the release.
+  task automatic reset_sweep_access(bit write, bit [11:0] address, bit [31:0] data, bit with_reset, int offset,
+                                    output longint take_ps, output longint sample_ps, output longint fall_ps,
+                                    output longint before_ps, output longint ack_ps, output longint kept_ps,
+                                    output longint performed_ps, output bit [31:0] rdata);
+    longint start_edge;
+    longint sample_edge;
+    longint fall_edge;
+    longint release_ps;
+    bit     released;
+    int     waited;
+
+    @(negedge reg_clk);
+    if (csr_ack !== 1'b0)
+      fail("core_reset_sweep: csr_ack high at the start of an access");
+    start_edge = edge_count;
+    sample_edge = core_edge_after(time_ps() + 2 * REG_PERIOD_PS + REG_PERIOD_PS / 2);
+    sample_ps = core_rise_ps + (sample_edge - edge_count) * core_period_ps;
+    fall_edge = sample_edge + longint'(offset) - longint'(RESET_SWEEP_LEAD);
+    fall_ps = -1;
+    before_ps = -1;
+    kept_ps = -1;
+    performed_ps = -1;
+    released = !with_reset;
+    fork
+      begin
+        longint taken_edge;
+        wait_reg_cycles(2);
+        csr_write = write;
+        csr_addr = address;
+        csr_wdata = data;
+        csr_req = 1;
+        @(posedge reg_clk);
+        take_ps = time_ps();
+        #0.01;
+        taken_edge = core_rise_ps > reg_rise_ps ? edge_count - 1 : edge_count;
+        if (taken_edge + 1 != sample_edge)
+          fail($sformatf("core_reset_sweep: the access was first sampled at core_clk edge %0d, the bench counted from %0d",
+                         taken_edge + 1, sample_edge));
+        wait (released);
+        waited = 0;
+        while (csr_ack !== 1'b1 && waited < 100) begin
+          @(negedge reg_clk);
+          waited++;
+        end
+        ack_ps = csr_ack_rise_ps;
+        rdata = csr_rdata;
+        if (csr_ack !== 1'b1) begin
+          fail($sformatf("core_reset_sweep: no csr_ack for the access to 0x%03h at offset %0d", address, offset));
+          ack_ps = -1;
+        end
+        csr_req = 0;
+        csr_write = 1'($urandom);
+        csr_wdata = $urandom;
+        waited = 0;
+        while (csr_ack !== 1'b0 && waited < 100) begin
+          @(negedge reg_clk);
+          waited++;
+        end
+        if (csr_ack !== 1'b0)
+          fail($sformatf("core_reset_sweep: csr_ack stayed high after the access to 0x%03h", address));
+      end
+      if (with_reset) begin
+        repeat (int'(fall_edge - start_edge))
+          @(posedge core_clk);
+        #(core_period * 0.37);
+        if (edge_count != fall_edge)
+          fail($sformatf("core_reset_sweep: core_rst_n fell after edge %0d, meant for edge %0d", edge_count,
+                         fall_edge));
+        if (csr_ack === 1'b1)
+          before_ps = csr_ack_rise_ps;
+        fall_ps = time_ps();
+        if ((fall_ps - reg_rise_ps) % REG_PERIOD_PS == 0)
+          fail($sformatf("core_reset_sweep: core_rst_n falls with a reg_clk edge at %0d ps; choose another +reg_start_ns",
+                         fall_ps));
+        core_rst_n = 0;
+        model.reset();
+        reset_sender();
+        ready_from = -1;
+        close_edge = -1;
+        waiting_open = 0;
+        if (port_judged)
+          $display("register port: the reset rule is no longer judged, because a core reset came");
+        port_judged = 0;
+        #0.001;
+        if (csr_ack !== 1'b0)
+          fail("core_reset_sweep: csr_ack still high just after core_rst_n fell");
+        #(8 * REG_HALF_NS - 0.001);
+        core_rst_n = 1;
+        release_ps = time_ps();
+        release_edge = edge_count;
+        waiting_init = 1;
+        init_seen = 0;
+        if (release_ps - fall_ps != 4 * REG_PERIOD_PS)
+          fail($sformatf("core_reset_sweep: core_rst_n low for %0d ps, meant for %0d", release_ps - fall_ps,
+                         4 * REG_PERIOD_PS));
+        kept_ps = reg_rise_after(core_rise_after(release_ps, 2), 2);
+        performed_ps = reg_rise_after(core_rise_after(release_ps, 5), 3);
+        released = 1;
+      end
+    join
+    last_progress = cycle;
+  endtask
+
+  // Move a core reset over a read or a write of one register
+  // Before each access the register holds a value other than its reset value. The reference access, without a
+  // reset, gives the reg_clk edge at which csr_ack rises. A reset that falls before that edge must give the table's
+  // second row (the access performed again after the release, on the reset values, and csr_ack at the third
+  // reg_clk edge after the fifth core_clk edge after the release), and one after it the first row (the access
+  // kept, and csr_ack high again from the second reg_clk edge after the second core_clk edge). The offsets run
+  // from a reset before the request is taken to three resets after csr_ack has risen.
+  task automatic core_reset_sweep(bit write);
+    string     kind;
+    bit [11:0] address;
+    longint    base_ps;
+    longint    common_ps;
+    longint    take_ps;
+    longint    sample_ps;
+    longint    fall_ps;
+    longint    before_ps;
+    longint    ack_ps;
+    longint    kept_ps;
+    longint    performed_ps;
+    longint    ack_offset_ps;
+    bit [31:0] rdata;
+    bit [31:0] held;
+    bit [31:0] written;
+    bit [31:0] data;
+    int        after;
+    int        changes;
+    int        crossing;
+    int        first_kept;
+    int        previous;
+
+    kind = write ? "write" : "read";
+    address = write ? ADDR_LATE_PACKETS : ADDR_DUPLICATES;
+    common_ps = core_period_ps / greatest_divisor(core_period_ps, REG_PERIOD_PS) * REG_PERIOD_PS;
+    if (common_ps > 200 * REG_PERIOD_PS)
+      fail($sformatf("core_reset_sweep: the clocks repeat their phase only every %0d ps; choose another +period_ns",
+                     common_ps));
+    $display("core_reset_sweep: %s sweep, register 0x%03h, accesses %0d ps apart in phase", kind, address, common_ps);
+
+    // Take the reference access
+    csr_write_register(address, 32'h5A5A0000);
+    @(negedge reg_clk);
+    base_ps = time_ps();
+    reset_sweep_access(write, address, write ? 32'hC3C30000 : 32'h0, 0, 0, take_ps, sample_ps, fall_ps, before_ps,
+                       ack_ps, kept_ps, performed_ps, rdata);
+    if (write)
+      model.write_register(address, 32'hC3C30000);
+    else if (rdata !== 32'h5A5A0000)
+      fail($sformatf("core_reset_sweep: reference read gave 0x%08h, expected 0x5a5a0000", rdata));
+    ack_offset_ps = ack_ps - take_ps;
+    $display("core_reset_sweep: %s reference, csr_ack rose at reg_clk edge %0d after the one that took the request, %0d ps after the first core_clk edge that sampled it, which came %0d ps after the reg_clk edge",
+             kind, ack_offset_ps / REG_PERIOD_PS, ack_ps - sample_ps, sample_ps - take_ps);
+
+    after = 0;
+    changes = 0;
+    crossing = -1;
+    first_kept = -1;
+    previous = 2;
+    for (int k = 0; k < RESET_SWEEP_LIMIT && after < RESET_SWEEP_AFTER; k++) begin
+      bit        kept;
+      int        outcome;
+      longint    release_ps;
+      longint    expected_ps;
+      string     outcome_text;
+      string     ack_text;
+
+      // Give the register a value other than its reset value, then wait for the sweep's phase
+      held = 32'h5A5A0000 + 32'(k);
+      written = 32'hC3C30000 + 32'(k);
+      csr_write_register(address, held);
+      csr_expect(address, held, $sformatf("core_reset_sweep: %s offset %0d, before the access", kind, k));
+      do
+        @(negedge reg_clk);
+      while ((time_ps() - base_ps) % common_ps != 0);
+
+      reset_sweep_access(write, address, write ? written : 32'h0, 1, k, take_ps, sample_ps, fall_ps, before_ps,
+                         ack_ps, kept_ps, performed_ps, rdata);
+      kept = fall_ps > take_ps + ack_offset_ps;
+      if (kept && after == 0)
+        first_kept = k;
+      if (kept)
+        after++;
+      if (k == 0 && fall_ps > take_ps)
+        fail($sformatf("core_reset_sweep: %s sweep starts %0d ps after the request was taken", kind,
+                       fall_ps - take_ps));
+
+      // Judge csr_ack before and after the reset
+      if (kept && before_ps != take_ps + ack_offset_ps)
+        fail($sformatf("core_reset_sweep: %s offset %0d: csr_ack %s before the reset at %0d ps, expected a rise at %0d ps",
+                       kind, k, before_ps < 0 ? "was low" : "rose", before_ps, take_ps + ack_offset_ps));
+      if (!kept && before_ps >= 0)
+        fail($sformatf("core_reset_sweep: %s offset %0d: csr_ack rose at %0d ps, before the reference's edge at %0d ps",
+                       kind, k, before_ps, take_ps + ack_offset_ps));
+      ack_text = before_ps >= 0 ? "high" : "low";
+      release_ps = fall_ps + 4 * REG_PERIOD_PS;
+      expected_ps = kept ? kept_ps : performed_ps;
+      if (ack_ps != expected_ps)
+        fail($sformatf("core_reset_sweep: %s offset %0d: csr_ack rose at reg_clk edge %0d after core_rst_n rose, the table gives edge %0d (%s)",
+                       kind, k, (ack_ps - release_ps) / REG_PERIOD_PS + 1, (expected_ps - release_ps) / REG_PERIOD_PS + 1,
+                       kept ? "access acknowledged before the reset" : "access performed after the release"));
+
+      // Judge the value read, or the value that the write leaves
+      if (write) begin
+        csr_read(address, data);
+        outcome = data === 32'h0 ? 1 : data === written ? 0 : 2;
+        outcome_text = outcome == 1 ? "reset value" : outcome == 0 ? "written value" : "neither";
+        if (data !== (kept ? 32'h0 : written))
+          fail($sformatf("core_reset_sweep: write offset %0d: register 0x%03h holds 0x%08h after the reset, expected 0x%08h (%s)",
+                         k, address, data, kept ? 32'h0 : written,
+                         kept ? "write acknowledged before the reset" : "write performed after the release"));
+        if (!kept)
+          model.write_register(address, written);
+      end
+      else begin
+        data = rdata;
+        outcome = data === held ? 1 : data === 32'h0 ? 0 : 2;
+        outcome_text = outcome == 1 ? "before-reset value" : outcome == 0 ? "reset value" : "neither";
+        if (data !== (kept ? held : 32'h0))
+          fail($sformatf("core_reset_sweep: read offset %0d: read 0x%08h, expected 0x%08h (%s)", k, data,
+                         kept ? held : 32'h0,
+                         kept ? "read acknowledged before the reset" : "read performed after the release"));
+      end
+      $display("core_reset_sweep: %s offset %2d: core_rst_n fell %6d ps after the take with csr_ack %s; 0x%08h, %s; csr_ack rose at reg_clk edge %0d after core_rst_n rose (table %0d), %0d after the take",
+               kind, k, fall_ps - take_ps, ack_text, data, outcome_text,
+               (ack_ps - release_ps) / REG_PERIOD_PS + 1, (expected_ps - release_ps) / REG_PERIOD_PS + 1,
+               (ack_ps - take_ps) / REG_PERIOD_PS);
+
+      // Count the changes of outcome along the sweep
+      if (k > 0 && outcome != previous) begin
+        changes++;
+        if (crossing < 0)
+          crossing = k;
+      end
+      previous = outcome;
+    end
+
+    if (after < RESET_SWEEP_AFTER)
+      fail($sformatf("core_reset_sweep: %s sweep did not reach %0d resets after csr_ack rose", kind,
+                     RESET_SWEEP_AFTER));
+    if (changes != 1 || crossing != first_kept)
+      fail($sformatf("core_reset_sweep: %s sweep changed its outcome %0d times, first at offset %0d, expected once at offset %0d",
+                     kind, changes, crossing, first_kept));
+    $display("core_reset_sweep: %s sweep crosses at offset %0d, changes of outcome %0d; core_rst_n falls after csr_ack rose from offset %0d",
+             kind, crossing, changes, first_kept);
+  endtask
+
+  task automatic test_core_reset_sweep();
+    core_reset_sweep(0);
+    core_reset_sweep(1);
+
+    // Open the ports after the last clearing, then compare
+    open_ingress();
+    wait_init();
+    wait_cycles(2);
+    check_registers("core_reset_sweep");
+  endtask
+
   // Sequencer
   initial begin
     test_name = "workload";
@@ -2641,6 +2950,8 @@
       "errors": max_cycles = 60000;
       "ingress": max_cycles = 30000;
       "first_error": max_cycles = 30000;
+      "core_reset": max_cycles = 60000;
+      "core_reset_sweep": max_cycles = 60000;
       default: max_cycles = 40000;
     endcase
     $display("test %s, seed %0d, core_clk period %.3f ns", test_name, seed, core_period);
@@ -2677,6 +2988,7 @@
       "reg_reset": test_reg_reset();
       "ingress": test_ingress();
       "first_error": test_first_error();
+      "core_reset_sweep": test_core_reset_sweep();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/rob_model.sv
+++ b/tb/rob_model.sv
@@ -24,7 +24,7 @@
   localparam bit [11:0] ADDR_LATE_FRAGMENTS = 12'h01C;
   localparam bit [11:0] ADDR_LATE_PACKETS = 12'h020;
 
-  localparam bit [31:0] ID_VALUE = 32'h524F4202;
+  localparam bit [31:0] ID_VALUE = 32'h524F4203;
 
   // Fragment descriptor fields
   function automatic bit [8:0] fragment_handle(bit [71:0] d);
