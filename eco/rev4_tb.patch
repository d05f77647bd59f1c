--- a/tb/alkaid_rob_tb.sv
+++ b/tb/alkaid_rob_tb.sv
@@ -2113,6 +2113,9 @@
     if (packets_outstanding != 0)
       fail($sformatf("reg_reset: %0d packets never left", packets_outstanding));
     check_registers("reg_reset");
+
+    // Release both resets around each other over an access
+    test_both_resets();
   endtask
 
   // Raise a CONTROL write so that reg_clk takes it at core_clk edge `at` or just after, with the ports idle
@@ -2848,6 +2851,534 @@
     check_registers("core_reset_sweep");
   endtask
 
+  // Both resets around one register access
+  // Each access of a sweep is taken at reg_clk edge 0, and the reset edges are placed from the times of both
+  // clocks' edges at that edge. Offset k moves the release of core_rst_n one core_clk cycle, or that of reg_rst_n
+  // where the core reset falls inside the register-port reset. The sweeps of a register-port reset inside a core
+  // reset are anchored halfway between the edge that drops the access and the core_clk edge before it, so that
+  // each of them meets every row of the interface's revision 4 table at any phase of reg_clk. They start where
+  // the port still sees the core reset at the third reg_clk edge after core_rst_n rises. The reg first sweep
+  // moves the fall of core_rst_n over a short register-port reset just after the take.
+  localparam int BOTH_SHORT = 0;
+  localparam int BOTH_LONG = 1;
+  localparam int BOTH_CORE_INSIDE = 2;
+  localparam int BOTH_REG_FIRST = 3;
+  localparam longint BOTH_SHORT_PS = 2500;
+  localparam longint BOTH_LONG_PS = 2 * REG_PERIOD_PS + 730;
+  localparam longint BOTH_FALL_PS = 1070;
+  localparam int BOTH_LIMIT = 40;
+  localparam int BOTH_START = 12;
+
+  // csr_ack edges during one access
+  bit     both_watch;
+  longint both_rises [$];
+  longint both_falls [$];
+
+  always @(posedge csr_ack)
+    if (both_watch)
+      both_rises.push_back(time_ps());
+
+  always @(negedge csr_ack)
+    if (both_watch)
+      both_falls.push_back(time_ps());
+
+  // Counts of one sweep
+  int     both_offsets;
+  int     both_rows [4];
+  int     both_takes [7];
+  int     both_takes_in_reset;
+  int     both_third;
+  int     both_early_takes;
+  int     both_reachable;
+  int     both_row3_room;
+  bit [31:0] both_id;
+  longint both_gap_first;
+  longint both_gap_last;
+
+  function automatic longint both_max(longint a, longint b);
+    return a > b ? a : b;
+  endfunction
+
+  function automatic longint both_min(longint a, longint b);
+    return a < b ? a : b;
+  endfunction
+
+  // Move a reset edge off the edges of both clocks
+  // An edge within 40 ps of a clock edge is moved on by 80 ps, so that no reset edge meets a clock edge.
+  function automatic longint both_clear_time(longint at_ps, longint reg_ps);
+    longint core_offset;
+    longint reg_offset;
+    for (int i = 0; i < 10; i++) begin
+      core_offset = (at_ps - core_rise_ps) % core_period_ps;
+      reg_offset = (at_ps - reg_ps) % REG_PERIOD_PS;
+      if (core_offset >= 40 && core_period_ps - core_offset >= 40 && reg_offset >= 40 &&
+          REG_PERIOD_PS - reg_offset >= 40)
+        return at_ps;
+      at_ps += 80;
+    end
+    return at_ps;
+  endfunction
+
+  task automatic both_wait_until(longint at_ps);
+    #(real'(at_ps - time_ps()) / 1000.0);
+    if (time_ps() != at_ps)
+      fail($sformatf("both_resets: an edge meant for %0d ps came at %0d ps", at_ps, time_ps()));
+  endtask
+
+  // One access with both resets placed against it
+  // The access is raised at a falling reg_clk edge and taken at the next rising edge. csr_req stays high for the
+  // next access, a read of ID after a read and a write of another counter after a write, whose address and data
+  // are set while reg_rst_n is low. For a write, csr_req is dropped there and raised 200 ps after the release of
+  // reg_rst_n. The expected edges are computed at the take, from the clocks' edge times.
+  task automatic both_resets_access(int kind, bit write, int offset, output bit last, output bit skipped);
+    string     name;
+    bit [11:0] address;
+    bit [11:0] next_address;
+    bit [31:0] held;
+    bit [31:0] written;
+    bit [31:0] next_data;
+    bit [31:0] rdata;
+    bit [31:0] data;
+    bit [31:0] expected;
+    longint    period;
+    longint    take_ps;
+    longint    core_fall_ps;
+    longint    core_release_ps;
+    longint    reg_fall_ps;
+    longint    reg_release_ps;
+    longint    drop_ps;
+    longint    anchor_ps;
+    longint    before_ps;
+    longint    core_last_ps;
+    longint    reg_last_ps;
+    longint    seen_until_ps;
+    longint    early_up_ps;
+    longint    early_fall_ps;
+    longint    late_up_ps;
+    longint    late_fall_ps;
+    longint    take_ps_next;
+    longint    ack_ps;
+    longint    blocked_first [2];
+    longint    blocked_last [2];
+    longint    req_low_ps;
+    longint    fall_expected_ps;
+    bit        early_up;
+    bit        late_up;
+    bit        early_take;
+    bit        moved;
+    bit        core_done;
+    bit        reg_done;
+    int        row;
+    int        steps;
+    int        after_release;
+    int        after_rise;
+    int        waited;
+    string     access;
+    string     answer_text;
+    string     result_text;
+
+    name = kind == BOTH_SHORT ? "short" : kind == BOTH_LONG ? "long" : kind == BOTH_REG_FIRST ? "reg first" :
+           "core inside";
+    access = write ? "write" : "read";
+    address = write ? ADDR_LATE_PACKETS : ADDR_DUPLICATES;
+    next_address = write ? ADDR_LATE_FRAGMENTS : ADDR_ID;
+    held = 32'h5A5A0000 + 32'(offset);
+    written = 32'hC3C30000 + 32'(offset);
+    next_data = 32'h3C3C0000 + 32'(offset);
+
+    // Give the register a value other than its reset value
+    csr_write_register(address, held);
+
+    // Raise the access and take it
+    // Where the edge that will drop the access comes less than 200 ps after a core_clk edge, the access waits a
+    // reg_clk cycle, so that the core release placed between the two stays off both edges. Where no take gives
+    // 100 ps there, as at some phases of a whole ratio, the sweep does not need to meet the table's third row.
+    @(negedge reg_clk);
+    for (int i = 0; i < 4 && (kind == BOTH_SHORT || kind == BOTH_LONG); i++) begin
+      anchor_ps = reg_rise_ps + (kind == BOTH_SHORT ? 8 : 9) * REG_PERIOD_PS;
+      if ((anchor_ps - core_rise_ps) % core_period_ps >= 200)
+        break;
+      @(negedge reg_clk);
+    end
+
+    // Take a reg first access where its answer can rise after the next reg_clk edge
+    // Its dropping edge, two edges after the take, must also come at least 100 ps after a core_clk edge.
+    for (int i = 0; i < 4 && kind == BOTH_REG_FIRST; i++) begin
+      anchor_ps = reg_rise_ps + REG_PERIOD_PS;
+      if (core_rise_after(anchor_ps, 5) > anchor_ps + REG_PERIOD_PS &&
+          (anchor_ps + 2 * REG_PERIOD_PS - core_rise_ps) % core_period_ps >= 100)
+        break;
+      @(negedge reg_clk);
+    end
+    for (int i = 0; i < 4 && kind == BOTH_REG_FIRST &&
+                    (reg_rise_ps + 3 * REG_PERIOD_PS - core_rise_ps) % core_period_ps < 100; i++)
+      @(negedge reg_clk);
+
+    // Skip a position before the first of the sweep
+    // Position k puts the release of core_rst_n, or the fall of core_rst_n in the reg first sweep, k - BOTH_START
+    // core_clk cycles from the anchor. The first position depends on the phase of the take, so it is found
+    // before the access is raised.
+    skipped = 0;
+    period = core_period_ps;
+    if (kind == BOTH_SHORT || kind == BOTH_LONG) begin
+      take_ps = reg_rise_ps + REG_PERIOD_PS;
+      drop_ps = reg_rise_after(take_ps + (kind == BOTH_SHORT ? 6 : 7) * REG_PERIOD_PS + BOTH_FALL_PS, 1);
+      before_ps = core_rise_after(drop_ps, 1) - period;
+      anchor_ps = before_ps + (drop_ps - before_ps) / 2;
+      steps = int'((2 * REG_PERIOD_PS - period - 1) / period);
+      while (reg_rise_after(core_rise_after(anchor_ps - longint'(steps + 1) * period, 2), 2) >= drop_ps)
+        steps++;
+    end
+    if (kind == BOTH_REG_FIRST) begin
+      take_ps = reg_rise_ps + REG_PERIOD_PS;
+      reg_fall_ps = both_clear_time(take_ps + BOTH_FALL_PS, take_ps);
+      reg_release_ps = both_clear_time(reg_fall_ps + BOTH_SHORT_PS, take_ps);
+      drop_ps = reg_rise_after(reg_release_ps, 2);
+      before_ps = core_rise_after(drop_ps, 1) - period;
+      anchor_ps = drop_ps - before_ps >= 100 ? before_ps + (drop_ps - before_ps) / 2 : before_ps - period / 2;
+      steps = int'((anchor_ps - take_ps - 300) / period);
+    end
+    if (kind != BOTH_CORE_INSIDE && offset - BOTH_START < -steps) begin
+      skipped = 1;
+      last = 0;
+      return;
+    end
+    if (csr_ack !== 1'b0)
+      fail($sformatf("both_resets: %s %s offset %0d: csr_ack high at the start of the access", name, access, offset));
+    both_rises.delete();
+    both_falls.delete();
+    both_watch = 1;
+    csr_write = write;
+    csr_addr = address;
+    csr_wdata = written;
+    csr_req = 1;
+    @(posedge reg_clk);
+    if (kind != BOTH_CORE_INSIDE && time_ps() != take_ps)
+      fail($sformatf("both_resets: %s %s offset %0d: the access was taken at %0d ps, expected %0d ps", name, access,
+                     offset, time_ps(), take_ps));
+    take_ps = time_ps();
+
+    // Place the reset edges
+    if (kind == BOTH_CORE_INSIDE) begin
+      reg_fall_ps = both_clear_time(take_ps + BOTH_FALL_PS, take_ps);
+      core_fall_ps = both_clear_time(core_rise_after(take_ps, 2) + period * 37 / 100, take_ps);
+      core_release_ps = both_clear_time(core_rise_after(core_fall_ps + 4 * REG_PERIOD_PS, 1) + period * 23 / 100,
+                                        take_ps);
+      steps = int'((3 * REG_PERIOD_PS + period - 1) / period);
+      reg_release_ps = both_clear_time(core_release_ps + (longint'(offset) - steps) * period + period / 2, take_ps);
+      last = reg_release_ps + period > core_release_ps + 3 * REG_PERIOD_PS / 2;
+    end
+    else if (kind == BOTH_REG_FIRST) begin
+      if (offset == BOTH_START && core_rise_after(take_ps, 5) > take_ps + REG_PERIOD_PS && drop_ps - before_ps >= 100)
+        both_reachable++;
+      core_fall_ps = both_clear_time(anchor_ps + longint'(offset - BOTH_START) * period, take_ps);
+      core_release_ps = both_clear_time(core_rise_after(core_fall_ps + 4 * REG_PERIOD_PS, 1) + period * 23 / 100,
+                                        take_ps);
+      last = offset >= BOTH_START;
+    end
+    else begin
+      if (kind == BOTH_SHORT) begin
+        core_fall_ps = both_clear_time(core_rise_after(take_ps, 2) + period * 37 / 100, take_ps);
+        reg_fall_ps = take_ps + 6 * REG_PERIOD_PS + BOTH_FALL_PS;
+        reg_release_ps = reg_fall_ps + BOTH_SHORT_PS;
+      end
+      else begin
+        core_fall_ps = both_clear_time(core_rise_after(take_ps, 6) + period * 37 / 100, take_ps);
+        reg_fall_ps = take_ps + 7 * REG_PERIOD_PS + BOTH_FALL_PS;
+        reg_release_ps = reg_fall_ps + BOTH_LONG_PS;
+      end
+      core_release_ps = both_clear_time(anchor_ps + longint'(offset - BOTH_START) * period, take_ps);
+      if (offset == BOTH_START && drop_ps - before_ps >= 100)
+        both_row3_room++;
+      last = core_release_ps + period > reg_release_ps + (kind == BOTH_SHORT ? 2 : 1) * REG_PERIOD_PS;
+    end
+    if (core_release_ps - core_fall_ps < 4 * REG_PERIOD_PS)
+      fail($sformatf("both_resets: %s %s offset %0d: core_rst_n low for %0d ps, below four reg_clk cycles", name,
+                     access, offset, core_release_ps - core_fall_ps));
+
+    // Find the edge that drops the access
+    // The port sees each reset from the first edge after its fall up to the second edge after its release. The
+    // core_clk side leaves its reset at the second core_clk edge after core_rst_n rises.
+    core_last_ps = reg_rise_after(core_rise_after(core_release_ps, 2), 2);
+    reg_last_ps = reg_rise_after(reg_release_ps, 2);
+    drop_ps = both_max(reg_rise_after(core_fall_ps, 1), reg_rise_after(reg_fall_ps, 1));
+    seen_until_ps = both_max(core_last_ps, reg_last_ps);
+    if (drop_ps > both_min(core_last_ps, reg_last_ps))
+      fail($sformatf("both_resets: %s %s offset %0d: the port sees the two resets at no common edge", name, access,
+                     offset));
+    row = drop_ps < core_release_ps ? 1 : drop_ps < core_rise_after(core_release_ps, 1) ? 3 : 2;
+
+    // Follow the core_clk side's answer to the dropped access
+    // It can be up before the core reset falls, and again after the release where the request is still up at the
+    // third core_clk edge. The port samples it at each reg_clk edge while it is up, and takes no access at an edge
+    // two edges after one that sampled it.
+    early_up_ps = core_rise_after(take_ps, 5);
+    early_fall_ps = core_rise_after(core_fall_ps, 1);
+    early_up = early_up_ps < early_fall_ps && drop_ps > core_rise_after(take_ps, 3);
+    late_up_ps = core_rise_after(core_release_ps, 5);
+    late_fall_ps = core_rise_after(drop_ps, 3);
+    late_up = drop_ps > core_release_ps && drop_ps > core_rise_after(core_release_ps, 3);
+    blocked_first[0] = early_up ? reg_rise_after(early_up_ps, 1) + 2 * REG_PERIOD_PS : 0;
+    blocked_last[0] = early_up ? reg_rise_after(early_fall_ps, 1) + REG_PERIOD_PS : -1;
+    blocked_first[1] = late_up ? reg_rise_after(late_up_ps, 1) + 2 * REG_PERIOD_PS : 0;
+    blocked_last[1] = late_up ? reg_rise_after(late_fall_ps, 1) + REG_PERIOD_PS : -1;
+
+    // Find the edge that takes the next access
+    take_ps_next = reg_rise_after(reg_release_ps, 3);
+    do begin
+      moved = 0;
+      for (int i = 0; i < 2; i++)
+        if (take_ps_next >= blocked_first[i] && take_ps_next <= blocked_last[i]) begin
+          take_ps_next = blocked_last[i] + REG_PERIOD_PS;
+          moved = 1;
+        end
+    end while (moved);
+    early_take = 0;
+    for (int i = 0; i < 2; i++)
+      if (blocked_first[i] <= blocked_last[i] && take_ps_next < blocked_first[i])
+        early_take = 1;
+
+    // Compute csr_ack of the next access
+    ack_ps = reg_rise_after(core_rise_after(both_max(take_ps_next, core_release_ps), 5), 3);
+
+    // Drive the resets and the handshake
+    core_done = 0;
+    reg_done = 0;
+    req_low_ps = -1;
+    rdata = 0;
+    fork
+      begin
+        both_wait_until(core_fall_ps);
+        core_rst_n = 0;
+        model.reset();
+        reset_sender();
+        ready_from = -1;
+        close_edge = -1;
+        waiting_open = 0;
+        #0.001;
+        if (csr_ack !== 1'b0)
+          fail($sformatf("both_resets: %s %s offset %0d: csr_ack high just after core_rst_n fell", name, access,
+                         offset));
+        both_wait_until(core_release_ps);
+        core_rst_n = 1;
+        release_edge = edge_count;
+        waiting_init = 1;
+        init_seen = 0;
+        core_done = 1;
+      end
+      begin
+        both_wait_until(reg_fall_ps);
+        reg_rst_n = 0;
+        if (write)
+          csr_req = 0;
+        csr_write = write;
+        csr_addr = next_address;
+        csr_wdata = next_data;
+        #0.001;
+        if (csr_ack !== 1'b0)
+          fail($sformatf("both_resets: %s %s offset %0d: csr_ack high just after reg_rst_n fell", name, access,
+                         offset));
+        both_wait_until(reg_release_ps);
+        reg_rst_n = 1;
+        if (write) begin
+          #0.2;
+          csr_req = 1;
+        end
+        reg_done = 1;
+      end
+      begin
+        wait (core_done && reg_done);
+        waited = 0;
+        while (csr_ack !== 1'b1 && waited < 60) begin
+          @(negedge reg_clk);
+          waited++;
+        end
+        rdata = csr_rdata;
+        req_low_ps = time_ps();
+        fall_expected_ps = reg_rise_after(req_low_ps, 1);
+        csr_req = 0;
+        csr_write = 1'($urandom);
+        csr_wdata = $urandom;
+        waited = 0;
+        while (csr_ack !== 1'b0 && waited < 60) begin
+          @(negedge reg_clk);
+          waited++;
+        end
+        wait_reg_cycles(2);
+      end
+    join
+    both_watch = 0;
+    last_progress = cycle;
+
+    // Judge every csr_ack edge
+    foreach (both_rises[i])
+      if (both_rises[i] <= seen_until_ps)
+        fail($sformatf("both_resets: %s %s offset %0d: csr_ack rose at edge %0d, while the port sees a reset up to edge %0d",
+                       name, access, offset, (both_rises[i] - take_ps) / REG_PERIOD_PS,
+                       (seen_until_ps - take_ps) / REG_PERIOD_PS));
+    if (both_rises.size() != 1 || both_rises[0] != ack_ps)
+      fail($sformatf("both_resets: %s %s offset %0d: csr_ack rose %0d times, first at edge %0d, the interface gives one rise at edge %0d",
+                     name, access, offset, both_rises.size(),
+                     both_rises.size() > 0 ? (both_rises[0] - take_ps) / REG_PERIOD_PS : -1,
+                     (ack_ps - take_ps) / REG_PERIOD_PS));
+    if (both_falls.size() != 1 || both_falls[0] != fall_expected_ps)
+      fail($sformatf("both_resets: %s %s offset %0d: csr_ack fell %0d times, first at edge %0d, expected once at edge %0d",
+                     name, access, offset, both_falls.size(),
+                     both_falls.size() > 0 ? (both_falls[0] - take_ps) / REG_PERIOD_PS : -1,
+                     (fall_expected_ps - take_ps) / REG_PERIOD_PS));
+
+    // Judge what the next access read, or what both writes left
+    if (write) begin
+      expected = row == 2 ? written : 32'h0;
+      csr_read(address, data);
+      if (data !== expected)
+        fail($sformatf("both_resets: %s write offset %0d: register 0x%03h holds 0x%08h, the table gives 0x%08h (row %0d)",
+                       name, offset, address, data, expected, row));
+      if (row == 2)
+        model.write_register(address, written);
+      csr_read(next_address, rdata);
+      if (rdata !== next_data)
+        fail($sformatf("both_resets: %s write offset %0d: the next write left 0x%08h in register 0x%03h, expected 0x%08h",
+                       name, offset, rdata, next_address, next_data));
+      model.write_register(next_address, next_data);
+      result_text = $sformatf("0x%03h holds 0x%08h, 0x%03h 0x%08h", address, data, next_address, rdata);
+    end
+    else begin
+      if (rdata !== both_id)
+        fail($sformatf("both_resets: %s read offset %0d: the next access read 0x%08h, expected ID 0x%08h%s",
+                       name, offset, rdata, both_id,
+                       rdata === held ? ", the dropped read's data before the core reset" :
+                       rdata === 32'h0 ? ", the dropped read's register after the core reset" : ""));
+      result_text = $sformatf("next read 0x%08h", rdata);
+    end
+
+    // Count the outcome
+    after_release = int'((take_ps_next - reg_release_ps) / REG_PERIOD_PS) + 1;
+    after_rise = drop_ps > core_release_ps ? int'((drop_ps - core_release_ps) / REG_PERIOD_PS) + 1 : 0;
+    if (drop_ps > core_release_ps && reg_rise_after(core_release_ps, after_rise) != drop_ps)
+      after_rise++;
+    both_offsets++;
+    both_rows[row]++;
+    both_takes[after_release < 6 ? after_release : 6]++;
+    if (take_ps_next < core_release_ps)
+      both_takes_in_reset++;
+    if (after_rise == 3)
+      both_third++;
+    if (early_take)
+      both_early_takes++;
+    if (both_offsets == 1)
+      both_gap_first = core_release_ps - reg_release_ps;
+    both_gap_last = core_release_ps - reg_release_ps;
+    answer_text = early_up && late_up ? "answer up before and after the core reset" :
+                  early_up ? "answer up before the core reset" :
+                  late_up && blocked_first[1] > blocked_last[1] ? "answer up between two reg_clk edges" :
+                  late_up ? "answer up" : "no answer";
+    $display("both_resets: %s %s offset %2d: core_rst_n %6d to %6d, reg_rst_n %6d to %6d ps, releases %6d ps apart; drop at edge %0d%s, row %0d, %s; next taken at edge %0d (%0d after reg_rst_n rose%s), csr_ack at edge %0d (expected %0d); %s",
+             name, access, offset, core_fall_ps - take_ps, core_release_ps - take_ps,
+             reg_fall_ps - take_ps, reg_release_ps - take_ps, core_release_ps - reg_release_ps,
+             (drop_ps - take_ps) / REG_PERIOD_PS,
+             after_rise > 0 ? $sformatf(" (%0d after core_rst_n rose)", after_rise) : "", row, answer_text,
+             (take_ps_next - take_ps) / REG_PERIOD_PS, after_release,
+             early_take ? ", before the old answer reached the port" : "",
+             both_rises.size() > 0 ? (both_rises[0] - take_ps) / REG_PERIOD_PS : -1,
+             (ack_ps - take_ps) / REG_PERIOD_PS, result_text);
+  endtask
+
+  // One sweep of a read or a write
+  task automatic both_resets_sweep(int kind, bit write);
+    string name;
+    string access;
+    string what;
+    bit    last;
+    bit    skipped;
+    int    errors;
+
+    name = kind == BOTH_SHORT ? "short" : kind == BOTH_LONG ? "long" : kind == BOTH_REG_FIRST ? "reg first" :
+           "core inside";
+    access = write ? "write" : "read";
+    what = kind == BOTH_SHORT ? "reg_rst_n low for 2.5 ns between reg_clk edges, inside a core reset" :
+           kind == BOTH_LONG ?
+             "reg_rst_n low for 10.73 ns over two reg_clk edges, inside a core reset that falls after the core_clk side answered" :
+           kind == BOTH_REG_FIRST ?
+             "reg_rst_n low for 2.5 ns just after the take, core_rst_n falling around it up to the last edge that sees it" :
+           "core_rst_n low inside a register-port reset, reg_rst_n released around it";
+    $display("both_resets: %s %s sweep, %s", name, access, what);
+    both_offsets = 0;
+    for (int i = 0; i < 4; i++)
+      both_rows[i] = 0;
+    for (int i = 0; i < 7; i++)
+      both_takes[i] = 0;
+    both_takes_in_reset = 0;
+    both_third = 0;
+    both_early_takes = 0;
+    both_reachable = 0;
+    both_row3_room = 0;
+    errors = error_count;
+    last = 0;
+    for (int k = 0; k < BOTH_LIMIT && !last; k++)
+      both_resets_access(kind, write, k, last, skipped);
+
+    // Check that the sweep met every case that it is for
+    if (!last)
+      fail($sformatf("both_resets: %s sweep did not reach its end in %0d offsets", name, BOTH_LIMIT));
+    if ((kind == BOTH_SHORT || kind == BOTH_LONG) &&
+        (both_rows[1] == 0 || both_rows[2] == 0 || (both_rows[3] == 0 && both_row3_room > 0)))
+      fail($sformatf("both_resets: %s sweep met rows 1, 2 and 3 at %0d, %0d and %0d offsets, expected each", name,
+                     both_rows[1], both_rows[2], both_rows[3]));
+    if (kind == BOTH_SHORT && both_takes[4] == 0)
+      fail("both_resets: short sweep never took the next access at the fourth edge after reg_rst_n rose");
+    if (kind == BOTH_SHORT && both_third == 0)
+      fail("both_resets: short sweep never dropped the access at the third edge after core_rst_n rose");
+    if (kind == BOTH_REG_FIRST && both_reachable > 0 && both_early_takes == 0)
+      fail("both_resets: reg first sweep never took the next access before the old answer reached the port");
+    if (kind == BOTH_CORE_INSIDE && (both_takes_in_reset == 0 || both_takes_in_reset == both_offsets))
+      fail($sformatf("both_resets: core inside sweep took the next access in the core reset at %0d of %0d offsets",
+                     both_takes_in_reset, both_offsets));
+    $display("both_resets: %s %s sweep: %0d offsets, core_rst_n released %0d to %0d ps from reg_rst_n; rows 1/2/3 at %0d/%0d/%0d; next access taken at edge 3/4/5 after reg_rst_n rose at %0d/%0d/%0d, %0d in the core reset, %0d before the old answer reached the port (%0d where the last take let it rise after the next edge); drop at the third edge after core_rst_n rose at %0d; errors %0d",
+             name, access, both_offsets, both_gap_first, both_gap_last, both_rows[1], both_rows[2],
+             both_rows[3], both_takes[3], both_takes[4], both_takes[5], both_takes_in_reset, both_early_takes,
+             both_reachable, both_third, error_count - errors);
+  endtask
+
+  task automatic test_both_resets();
+    longint common_ps;
+
+    // Judge the register port by this run's own rules
+    if (port_judged)
+      $display("register port: the reset rule is no longer judged, because both_resets resets both domains");
+    port_judged = 0;
+
+    // Read ID once, for the reads that follow a dropped read
+    // Every run checks ID against the model at its start, so that against another revision's RTL the reads
+    // below fail only where the port ends them with other data.
+    csr_read(ADDR_ID, both_id);
+    $display("both_resets: ID reads 0x%08h, and the read after each dropped read must return it", both_id);
+
+    // Check that no reg_clk edge meets a core_clk edge
+    @(posedge reg_clk);
+    #0.01;
+    common_ps = core_period_ps / greatest_divisor(core_period_ps, REG_PERIOD_PS) * REG_PERIOD_PS;
+    for (longint at = reg_rise_ps; at < reg_rise_ps + both_min(common_ps, 200 * REG_PERIOD_PS); at += REG_PERIOD_PS)
+      if ((at - core_rise_ps) % core_period_ps == 0)
+        fail($sformatf("both_resets: a reg_clk edge falls at %0d ps with a core_clk edge; choose another +reg_start_ns",
+                       at));
+
+    both_resets_sweep(BOTH_SHORT, 0);
+    both_resets_sweep(BOTH_SHORT, 1);
+    both_resets_sweep(BOTH_LONG, 0);
+    both_resets_sweep(BOTH_LONG, 1);
+    both_resets_sweep(BOTH_CORE_INSIDE, 0);
+    both_resets_sweep(BOTH_CORE_INSIDE, 1);
+    both_resets_sweep(BOTH_REG_FIRST, 0);
+    both_resets_sweep(BOTH_REG_FIRST, 1);
+
+    // Open the ports after the last clearing, then compare
+    open_ingress();
+    wait_init();
+    wait_cycles(2);
+    check_registers("both_resets");
+  endtask
+
   // Sequencer
   initial begin
     test_name = "workload";
@@ -2989,6 +3520,7 @@
       "ingress": test_ingress();
       "first_error": test_first_error();
       "core_reset_sweep": test_core_reset_sweep();
+      "both_resets": test_both_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/rob_model.sv
+++ b/tb/rob_model.sv
@@ -24,7 +24,7 @@
   localparam bit [11:0] ADDR_LATE_FRAGMENTS = 12'h01C;
   localparam bit [11:0] ADDR_LATE_PACKETS = 12'h020;
 
-  localparam bit [31:0] ID_VALUE = 32'h524F4203;
+  localparam bit [31:0] ID_VALUE = 32'h524F4204;
 
   // Fragment descriptor fields
   function automatic bit [8:0] fragment_handle(bit [71:0] d);
