// Alkaid-ROB top-level testbench

// Simulation time in ps
// In Verilator, $realtime within a task or an always block reads whole ns, so the bench takes $time from a
// module whose time unit is 1 ps.
`timescale 1ps/1ps

module alkaid_rob_tb_time;
  function automatic longint now_ps();
    return longint'($time);
  endfunction
endmodule

`timescale 1ns/1ps

module alkaid_rob_tb;

  import rob_model_pkg::*;

  localparam int PORTS = 16;

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_SINGLE = 3;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HEAVY = 2;
  localparam int READY_LOW = 3;

  // reg_clk: 5 ns, first rising edge at 0.313 ns unless +reg_start_ns moves it
  localparam real REG_HALF_NS = 2.5;
  localparam longint REG_PERIOD_PS = 5000;

  // Concurrency sweeps: core_clk edges from offset 0 to the edge that first samples the write, as at 1.25 ns
  localparam int SWEEP_LEAD = 39;

  // Run settings
  string test_name;
  string pressure;
  int    seed;
  real   core_period;
  longint max_cycles;

  // Clocks and resets
  bit   core_clk = 0;
  bit   reg_clk = 0;
  logic core_rst_n;
  logic reg_rst_n;

  // Ports
  logic        in_valid [PORTS];
  logic [71:0] in_desc [PORTS];
  wire         in_ready [PORTS];
  wire         out_valid;
  wire [319:0] out_desc;
  logic        out_ready;
  logic        csr_req;
  logic        csr_write;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  wire         csr_ack;
  wire [31:0]  csr_rdata;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire [7:0]   scan_out;

  alkaid_rob dut (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .in0_valid   (in_valid[0]),
    .in0_desc    (in_desc[0]),
    .in0_ready   (in_ready[0]),
    .in1_valid   (in_valid[1]),
    .in1_desc    (in_desc[1]),
    .in1_ready   (in_ready[1]),
    .in2_valid   (in_valid[2]),
    .in2_desc    (in_desc[2]),
    .in2_ready   (in_ready[2]),
    .in3_valid   (in_valid[3]),
    .in3_desc    (in_desc[3]),
    .in3_ready   (in_ready[3]),
    .in4_valid   (in_valid[4]),
    .in4_desc    (in_desc[4]),
    .in4_ready   (in_ready[4]),
    .in5_valid   (in_valid[5]),
    .in5_desc    (in_desc[5]),
    .in5_ready   (in_ready[5]),
    .in6_valid   (in_valid[6]),
    .in6_desc    (in_desc[6]),
    .in6_ready   (in_ready[6]),
    .in7_valid   (in_valid[7]),
    .in7_desc    (in_desc[7]),
    .in7_ready   (in_ready[7]),
    .in8_valid   (in_valid[8]),
    .in8_desc    (in_desc[8]),
    .in8_ready   (in_ready[8]),
    .in9_valid   (in_valid[9]),
    .in9_desc    (in_desc[9]),
    .in9_ready   (in_ready[9]),
    .in10_valid  (in_valid[10]),
    .in10_desc   (in_desc[10]),
    .in10_ready  (in_ready[10]),
    .in11_valid  (in_valid[11]),
    .in11_desc   (in_desc[11]),
    .in11_ready  (in_ready[11]),
    .in12_valid  (in_valid[12]),
    .in12_desc   (in_desc[12]),
    .in12_ready  (in_ready[12]),
    .in13_valid  (in_valid[13]),
    .in13_desc   (in_desc[13]),
    .in13_ready  (in_ready[13]),
    .in14_valid  (in_valid[14]),
    .in14_desc   (in_desc[14]),
    .in14_ready  (in_ready[14]),
    .in15_valid  (in_valid[15]),
    .in15_desc   (in_desc[15]),
    .in15_ready  (in_ready[15]),
    .out_valid   (out_valid),
    .out_desc    (out_desc),
    .out_ready   (out_ready),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Bench state
  rob_model  model;
  bit [71:0] port_queue [PORTS][$];
  bit        presented [PORTS];
  int        error_count;
  longint    cycle;
  longint    edge_count;
  bit        judge_core;
  bit        judge_reg;
  bit        core_seeded;

  // Sender view of handles and groups
  bit        handle_busy [512];
  bit        handle_reserved [512];
  bit [17:0] next_seq [128];
  bit [17:0] left_seq [128];
  bit        group_reserved [128];
  int        packets_outstanding;

  // Traffic settings
  int        traffic_mode;
  int        valid_gap_percent;
  int        create_percent;
  int        max_outstanding;
  int        lane_mask;
  int        port_mask;
  int        single_group;
  int        out_ready_mode;
  int        out_ready_percent;
  int        heavy_low_left;
  int        heavy_high_left;
  bit        check_ingress_closed;

  // Statistics
  longint    fragments_taken;
  longint    packets_left;
  longint    last_progress;
  longint    lane_fragments [2];
  longint    port_fragments [PORTS];
  longint    port_idle_cycles;
  longint    port_blocked_cycles;
  int        outcome_count [3];

  // Output handshake tracking
  bit         out_stalled;
  bit [319:0] out_stalled_desc;
  bit         out_shown;

  // Latency tracking
  bit        measure_latency;
  longint    last_take [int];
  int        latency_of [int];

  // First offset of each concurrency sweep with the later outcome
  int        crossing [3];

  // Time of the last core_clk rising edge and the period between the last two, in ps
  longint    core_rise_ps;
  longint    core_period_ps;

  // Register-port edge tracking
  longint    reg_edge;
  bit        reg_low_seen;
  int        reg_reset_left;
  bit        port_ack;
  longint    port_taken;
  bit        port_discard;
  bit        port_judged;
  bit        port_fast;
  bit        port_window;
  bit        port_closing;

  // Core reset tracking
  bit        waiting_init;
  longint    release_edge;
  longint    init_edges;
  bit        init_seen;
  int        first_take_count;
  bit        count_first_takes;

  // Clocks
  initial begin
    core_clk = 0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    real start;
    start = 0.313;
    void'($value$plusargs("reg_start_ns=%f", start));
    reg_clk = 0;
    #(start);
    forever #(REG_HALF_NS) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk)
    edge_count++;

  always @(posedge core_clk) begin
    core_period_ps = time_ps() - core_rise_ps;
    core_rise_ps = time_ps();
  end

  alkaid_rob_tb_time u_time ();

  function automatic longint time_ps();
    return u_time.now_ps();
  endfunction

  // Number of the first core_clk rising edge after a time, in edge_count's numbering
  // Called between core_clk edges, it extends them at the measured period. A core_clk edge at the very time
  // would make the crossing a race in simulation, so the bench stops there.
  function automatic longint core_edge_after(longint at_ps);
    longint edges;
    edges = (at_ps - core_rise_ps) / core_period_ps;
    if (edges * core_period_ps == at_ps - core_rise_ps)
      fail($sformatf("a core_clk edge falls at %0d ps with a reg_clk edge; choose another +reg_start_ns", at_ps));
    return edge_count + edges + 1;
  endfunction

  // Report a failure
  function automatic void fail(string message);
    error_count++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (error_count >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int random_below(int limit);
    return int'($urandom_range(limit - 1, 0));
  endfunction

  function automatic int queued_fragments();
    int total = 0;
    for (int p = 0; p < PORTS; p++)
      total += port_queue[p].size();
    return total;
  endfunction

  function automatic int sequence_key(bit [6:0] group, bit [17:0] seq);
    return {7'd0, group, seq};
  endfunction

  // Sender bookkeeping
  function automatic void reset_sender();
    for (int h = 0; h < 512; h++)
      handle_busy[h] = 0;
    for (int g = 0; g < 128; g++) begin
      next_seq[g] = 0;
      left_seq[g] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
      presented[p] = 0;
    end
    packets_outstanding = 0;
    out_stalled = 0;
    out_shown = 0;
    last_take.delete();
  endfunction

  function automatic bit group_has_room(int group);
    bit [17:0] in_flight;
    in_flight = next_seq[group] - left_seq[group];
    return !group_reserved[group] && in_flight < 8;
  endfunction

  function automatic int free_handle(int parity, int modulus, int residue);
    int start;
    start = random_below(512);
    for (int i = 0; i < 512; i++) begin
      int h;
      h = (start + i) % 512;
      if (handle_busy[h] || handle_reserved[h])
        continue;
      if (parity >= 0 && h % 2 != parity)
        continue;
      if (modulus > 0 && h % modulus != residue)
        continue;
      return h;
    end
    return -1;
  endfunction

  // Queue one packet's fragments
  // port < 0 spreads the fragments over random ports, otherwise all go to that port.
  function automatic void send_packet(int handle, int group, int size, bit shuffle, int port);
    bit [71:0] fragment [8];
    int        order [8];
    bit [17:0] seq;
    seq = next_seq[group];
    next_seq[group]++;
    handle_busy[handle] = 1;
    packets_outstanding++;
    for (int i = 0; i < size; i++) begin
      fragment[i] = make_fragment(9'(handle), 3'(i), i == size - 1, 18'($urandom), 16'($urandom), 7'(group), seq);
      order[i] = i;
    end
    if (shuffle)
      for (int i = size - 1; i > 0; i--) begin
        int j;
        int t;
        j = random_below(i + 1);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
    for (int i = 0; i < size; i++) begin
      int p;
      p = port >= 0 ? port : random_below(PORTS);
      port_queue[p].push_back(fragment[order[i]]);
    end
  endfunction

  // Generate traffic for the next cycle
  function automatic void traffic_step();
    case (traffic_mode)
      TRAFFIC_WORKLOAD: begin
        for (int p = 0; p < PORTS; p++) begin
          if (port_mask[p] && port_queue[p].size() < 2) begin
            int h;
            int g;
            h = free_handle(-1, 16, p);
            g = 8 * p + random_below(8);
            for (int i = 0; i < 8 && !group_has_room(g); i++)
              g = 8 * p + (g + 1) % 8;
            if (h >= 0 && group_has_room(g))
              send_packet(h, g, 4, 0, p);
          end
        end
      end

      TRAFFIC_RANDOM: begin
        if (packets_outstanding < max_outstanding && queued_fragments() < 96 &&
            random_below(100) < create_percent) begin
          int g;
          int h;
          int size;
          int spread;
          g = random_below(100) < 60 ? 40 + random_below(4) : random_below(128);
          h = free_handle(-1, 0, 0);
          size = 1 + random_below(8);
          spread = random_below(4);
          if (h >= 0 && group_has_room(g))
            send_packet(h, g, size, random_below(4) != 0, spread == 0 ? random_below(PORTS) : -1);
        end
      end

      TRAFFIC_SINGLE: begin
        for (int p = 0; p < PORTS; p++) begin
          if (lane_mask[p % 2] && port_queue[p].size() < 2) begin
            int h;
            h = free_handle(p % 2, 0, 0);
            for (int i = 0; i < 128 && !group_has_room(single_group); i++)
              single_group = (single_group + 1) % 128;
            if (h >= 0 && group_has_room(single_group)) begin
              send_packet(h, single_group, 1, 0, p);
              single_group = (single_group + 1) % 128;
            end
          end
        end
      end

      default: ;
    endcase
  endfunction

  // Decide out_ready for the next edge
  function automatic bit next_out_ready();
    case (out_ready_mode)
      READY_HIGH: return 1;
      READY_RANDOM: return random_below(100) < out_ready_percent;
      READY_HEAVY: begin
        if (heavy_low_left > 0) begin
          heavy_low_left--;
          return 0;
        end
        if (heavy_high_left > 0) begin
          heavy_high_left--;
          return random_below(100) < 70;
        end
        heavy_low_left = random_below(60);
        heavy_high_left = 1 + random_below(8);
        return 0;
      end
      default: return 0;
    endcase
  endfunction

  // Core-side driver and monitor
  // Everything is driven and sampled at the falling edge, so that the value seen is the one that the next
  // rising edge takes, whatever order the simulator runs processes in at that edge.
  always @(negedge core_clk) begin
    bit any_ready;
    bit all_ready;

    if (!core_seeded) begin
      void'($urandom(seed + 7));
      core_seeded = 1;
    end
    cycle++;

    if (cycle > max_cycles) begin
      fail("watchdog: run exceeded its cycle budget");
      $display("BENCH FAIL");
      $finish;
    end
    if (judge_core && cycle - last_progress > 20000) begin
      fail("watchdog: no progress for 20000 cycles");
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle % 5000 == 0)
      $display("progress: cycle %0d, fragments taken %0d, packets out %0d, outstanding %0d", cycle,
               fragments_taken, packets_left, packets_outstanding);

    // Check outputs against reset and unknowns
    any_ready = 0;
    all_ready = 1;
    for (int p = 0; p < PORTS; p++) begin
      any_ready |= in_ready[p] === 1'b1;
      all_ready &= in_ready[p] === 1'b1;
    end
    if (judge_core) begin
      for (int p = 0; p < PORTS; p++)
        if ($isunknown(in_ready[p]))
          fail($sformatf("in%0d_ready is unknown", p));
      if ($isunknown(out_valid))
        fail("out_valid is unknown");
      if (core_rst_n !== 1'b1) begin
        if (any_ready)
          fail("in_ready high while core_rst_n is low");
        if (out_valid !== 1'b0)
          fail("out_valid high while core_rst_n is low");
      end
      if (check_ingress_closed && any_ready)
        fail("in_ready high while CONTROL.ingress_enable is 0");
    end

    // Check the end of initialization
    if (waiting_init && core_rst_n === 1'b1 && any_ready) begin
      waiting_init = 0;
      init_seen = 1;
      init_edges = edge_count - release_edge;
      $display("in_ready rose %0d edges after core_rst_n was released", init_edges);
      if (!all_ready)
        fail("in_ready did not rise on every port together after initialization");
      if (init_edges < 128)
        fail($sformatf("in_ready rose %0d edges after reset, before the 128-cycle clearing", init_edges));
      count_first_takes = 1;
      first_take_count = 0;
    end
    else if (waiting_init && edge_count - release_edge > 200 && core_rst_n === 1'b1) begin
      waiting_init = 0;
      fail("in_ready did not rise within 200 cycles of core_rst_n release");
    end

    // Output port
    if (judge_core && core_rst_n === 1'b1) begin
      if (out_stalled && (out_valid !== 1'b1 || out_desc !== out_stalled_desc))
        fail("out_valid fell or out_desc changed before out_ready took the descriptor");
      if (out_valid === 1'b1 && $isunknown(out_desc))
        fail("out_desc is unknown while out_valid is high");
      if (out_valid === 1'b1 && !out_shown && measure_latency) begin
        int key;
        key = sequence_key(chain_group(out_desc), chain_seq(out_desc));
        if (last_take.exists(key))
          latency_of[key] = int'(edge_count + 1 - last_take[key]);
      end
    end
    out_ready = judge_core && core_rst_n === 1'b1 ? next_out_ready() : 1'b0;
    out_shown = out_valid === 1'b1 && !out_ready;
    out_stalled = judge_core && core_rst_n === 1'b1 && out_valid === 1'b1 && !out_ready;
    out_stalled_desc = out_desc;
    if (judge_core && core_rst_n === 1'b1 && out_valid === 1'b1 && out_ready) begin
      bit [8:0] handle;
      string    why;
      if (!model.take_output(out_desc, handle, why)) begin
        fail($sformatf("unexpected descriptor: %s; %s", chain_text(out_desc), why));
      end
      else begin
        if (handle_busy[handle])
          packets_outstanding--;
        handle_busy[handle] = 0;
        left_seq[chain_group(out_desc)] = chain_seq(out_desc) + 1;
      end
      packets_left++;
      last_progress = cycle;
    end

    // Ingress ports
    if (judge_core)
      traffic_step();
    for (int p = 0; p < PORTS; p++) begin
      if (!presented[p] && port_queue[p].size() > 0 && judge_core &&
          (valid_gap_percent == 0 || random_below(100) >= valid_gap_percent))
        presented[p] = 1;
      in_valid[p] = presented[p];
      in_desc[p] = presented[p] ? port_queue[p][0] : {$urandom, $urandom, 8'($urandom)};
      if (!presented[p])
        port_idle_cycles++;
      else if (in_ready[p] !== 1'b1)
        port_blocked_cycles++;
      if (presented[p] && in_ready[p] === 1'b1 && core_rst_n === 1'b1 && judge_core) begin
        bit [71:0] fragment;
        int        outcome;
        fragment = port_queue[p].pop_front();
        presented[p] = 0;
        outcome = model.check_fragment(fragment);
        outcome_count[outcome]++;
        fragments_taken++;
        lane_fragments[fragment[0]]++;
        port_fragments[p]++;
        last_progress = cycle;
        if (count_first_takes)
          first_take_count++;
        if (measure_latency)
          last_take[sequence_key(fragment_group(fragment), fragment_seq(fragment))] = edge_count + 1;
      end
    end
    count_first_takes = 0;
  end

  // Register-side monitor
  always @(negedge reg_clk) begin
    if (judge_reg) begin
      if ($isunknown(csr_ack))
        fail("csr_ack is unknown");
      if (reg_rst_n !== 1'b1 && csr_ack !== 1'b0)
        fail("csr_ack high while reg_rst_n is low");
      if (core_rst_n !== 1'b1 && csr_ack !== 1'b0)
        fail("csr_ack high while core_rst_n is low");
      if (csr_ack === 1'b1 && csr_write === 1'b0 && $isunknown(csr_rdata))
        fail("csr_rdata is unknown while csr_ack is high");
    end
  end

  // Register-port reset rule
  // The port is followed edge by edge, as the interface's register-port reset rule gives it, and csr_ack is
  // judged from each register reset until the first access taken after it has finished. The counts are exact
  // only with core_clk at four times reg_clk, so slower clocks leave the rule unjudged, as does any core reset.
  // At four times every reg_clk edge falls at one phase of core_clk, so the judged counts do not move with it.
  // A faster core_clk can take an edge off the round trip, as the rule says, and then the port is followed with
  // the shorter counts and csr_ack is judged as a bound: it may not be high where they still give it low.
  always @(negedge reg_rst_n) begin
    reg_low_seen = 1;
    port_window = 1;
    port_closing = 0;
  end

  always @(posedge reg_clk) begin
    bit reset_edge;
    bit acknowledged;
    reg_edge++;

    // Count the edges still in reset
    reset_edge = reg_rst_n !== 1'b1 || reg_low_seen || reg_reset_left > 0;
    if (reg_rst_n !== 1'b1)
      reg_reset_left = 2;
    else if (reg_low_seen)
      reg_reset_left = 1;
    else if (reg_reset_left > 0)
      reg_reset_left--;
    reg_low_seen = 0;

    // Take, acknowledge and release accesses
    if (reset_edge) begin
      port_ack = 0;
      port_discard = 1;
      port_window = 1;
      port_closing = 0;
    end
    else begin
      acknowledged = port_ack;
      if (reg_edge == port_taken + (port_fast ? 3 : 4) && !port_discard)
        port_ack = 1;
      else if (csr_req !== 1'b1)
        port_ack = 0;
      if (acknowledged && !port_ack && port_closing) begin
        port_window = 0;
        port_closing = 0;
      end
      if (csr_req === 1'b1 && !acknowledged && reg_edge >= port_taken + (port_fast ? 6 : 7)) begin
        if (port_window && !port_closing && port_judged && port_taken >= 0)
          $display("register port: access after the reset taken at edge %0d, %0d edges after the old one",
                   reg_edge, reg_edge - port_taken);
        else if (port_window && !port_closing && port_judged)
          $display("register port: access after the reset taken at edge %0d", reg_edge);
        port_taken = reg_edge;
        port_discard = 0;
        if (port_window)
          port_closing = 1;
      end
    end
  end

  always @(negedge reg_clk) begin
    bit expected;
    expected = port_ack && reg_rst_n === 1'b1 && reg_reset_left == 0 && !reg_low_seen;
    if (judge_reg && port_judged && port_window &&
        (port_fast ? csr_ack === 1'b1 && !expected : csr_ack !== expected))
      fail($sformatf("csr_ack is %b after reg_clk edge %0d, the reset rule gives %b (access taken at %0d)",
                     csr_ack, reg_edge, expected, port_taken));
  end

  // Timing helpers
  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_reg_cycles(int n);
    repeat (n) @(negedge reg_clk);
  endtask

  // Wait until every fragment is taken and every released packet has left
  task automatic wait_idle(int settle);
    longint start;
    start = cycle;
    while (queued_fragments() > 0 || model.released.size() > 0) begin
      @(posedge core_clk);
      if (cycle - start > 30000) begin
        fail($sformatf("engine did not drain: %0d fragments queued, %0d packets due", queued_fragments(),
                       model.released.size()));
        return;
      end
    end
    wait_cycles(settle);
  endtask

  // Register access, four-phase
  task automatic csr_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    waited = 0;
    while (csr_ack !== 1'b0 && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 400);
    rdata = csr_rdata;
    if (csr_ack !== 1'b1)
      fail($sformatf("no csr_ack for the access to 0x%03h", address));
    csr_req = 0;
    csr_write = 1'($urandom);
    csr_wdata = $urandom;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b0 && waited < 400);
    if (csr_ack !== 1'b0)
      fail($sformatf("csr_ack stayed high after the access to 0x%03h", address));
  endtask

  task automatic csr_read(bit [11:0] address, output bit [31:0] data);
    csr_access(0, address, 0, data);
  endtask

  task automatic csr_write_register(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    csr_access(1, address, data, unused);
    model.write_register(address, data);
  endtask

  task automatic csr_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    csr_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // Compare every register with the model on an idle engine
  task automatic check_registers(string what);
    bit [11:0] address;
    for (int i = 0; i <= 8; i++) begin
      address = 12'(4 * i);
      csr_expect(address, model.read_register(address, 1), what);
    end
    $display("%s: registers match (fragments %0d, packets %0d, duplicates %0d, late fragments %0d, late packets %0d)",
             what, model.fragments, model.packets, model.duplicates, model.late_fragments, model.late_packets);
  endtask

  // Reset control
  task automatic assert_core_reset();
    @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 0;
    #(core_period * 0.05);
    for (int p = 0; p < PORTS; p++)
      if (in_ready[p] !== 1'b0)
        fail($sformatf("in%0d_ready still high just after core_rst_n fell", p));
    if (out_valid !== 1'b0)
      fail("out_valid still high just after core_rst_n fell");
    if (csr_ack !== 1'b0)
      fail("csr_ack still high just after core_rst_n fell");
    model.reset();
    reset_sender();
    if (port_judged)
      $display("register port: the reset rule is no longer judged, because a core reset came");
    port_judged = 0;
    $display("core reset asserted at cycle %0d", cycle);
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(core_period * 0.23);
    core_rst_n = 1;
    release_edge = edge_count;
    waiting_init = 1;
    init_seen = 0;
    $display("core reset released at cycle %0d", cycle);
  endtask

  task automatic wait_init();
    while (!init_seen)
      @(posedge core_clk);
  endtask

  task automatic assert_reg_reset();
    @(posedge reg_clk);
    #1.07;
    reg_rst_n = 0;
    #0.2;
    if (csr_ack !== 1'b0)
      fail("csr_ack still high just after reg_rst_n fell");
    $display("register reset asserted at cycle %0d", cycle);
  endtask

  task automatic release_reg_reset();
    @(posedge reg_clk);
    #1.31;
    reg_rst_n = 1;
    $display("register reset released at cycle %0d", cycle);
  endtask

  // Queue one fragment on a port
  task automatic push_fragment(int port, bit [71:0] fragment);
    port_queue[port].push_back(fragment);
  endtask

  function automatic bit [71:0] fragment_of(int handle, int index, bit last, int group, int seq);
    return make_fragment(9'(handle), 3'(index), last, 18'($urandom), 16'($urandom), 7'(group), 18'(seq));
  endfunction

  // Directed packets, sent in order on one port
  task automatic send_in_order(int port, bit [71:0] fragment [$]);
    foreach (fragment[i])
      push_fragment(port, fragment[i]);
  endtask

  task automatic expect_outcomes(int stored, int duplicate, int late, string what);
    if (outcome_count[OUTCOME_STORED] != stored || outcome_count[OUTCOME_DUPLICATE] != duplicate ||
        outcome_count[OUTCOME_LATE] != late)
      fail($sformatf("%s: bench outcome counts %0d/%0d/%0d, expected %0d/%0d/%0d", what,
                     outcome_count[OUTCOME_STORED], outcome_count[OUTCOME_DUPLICATE], outcome_count[OUTCOME_LATE],
                     stored, duplicate, late));
    for (int i = 0; i < 3; i++)
      outcome_count[i] = 0;
  endtask

  // Workload: sustained throughput and power activity
  task automatic test_workload();
    longint fragments_start;
    longint packets_start;
    longint cycle_start;
    longint window;
    int     fragments_rate;
    int     packets_rate;

    $display("workload: every port valid, four-fragment packets, out_ready high");
    out_ready_mode = READY_HIGH;
    traffic_mode = TRAFFIC_WORKLOAD;

    // Measure over a steady window
    // The lane's ports fall into step, so releases come in bursts that repeat every 32 cycles. The window is a
    // whole number of those periods, or its edges would cut a burst and bias the packet count.
    wait_cycles(512);
    fragments_start = fragments_taken;
    packets_start = packets_left;
    port_idle_cycles = 0;
    port_blocked_cycles = 0;
    lane_fragments[0] = 0;
    lane_fragments[1] = 0;
    for (int p = 0; p < PORTS; p++)
      port_fragments[p] = 0;
    cycle_start = cycle;
    wait_cycles(2048);
    window = cycle - cycle_start;
    fragments_rate = int'((fragments_taken - fragments_start) * 1000 / window);
    packets_rate = int'((packets_left - packets_start) * 1000 / window);
    traffic_mode = TRAFFIC_NONE;
    $display("workload: %0d fragments and %0d packets in %0d cycles", fragments_taken - fragments_start,
             packets_left - packets_start, window);
    $display("workload: port cycles with no fragment to offer %0d, offered and not ready %0d", port_idle_cycles,
             port_blocked_cycles);
    $display("workload: %0d fragments of even handles, %0d of odd handles", lane_fragments[0], lane_fragments[1]);
    $display("FIGURE fragments_per_kcycle %0d", fragments_rate);
    $display("FIGURE packets_per_kcycle %0d", packets_rate);
    if (fragments_rate < 2000)
      fail($sformatf("fragment rate %0d per 1000 cycles, the specification asks 2000", fragments_rate));
    if (packets_rate < 500)
      fail($sformatf("packet rate %0d per 1000 cycles, the specification asks 500", packets_rate));

    // Check that no port starves
    // Every port offers a fragment in every cycle, and each lane takes its ports in turn, so each port should
    // get about a sixteenth of the fragments. Half of that share is the bound.
    $write("workload: fragments taken per port");
    for (int p = 0; p < PORTS; p++)
      $write(" %0d", port_fragments[p]);
    $write("\n");
    for (int p = 0; p < PORTS; p++) begin
      if (port_fragments[p] * 32 < fragments_taken - fragments_start)
        fail($sformatf("port %0d took %0d of %0d fragments while it offered one in every cycle", p,
                       port_fragments[p], fragments_taken - fragments_start));
    end
    wait_idle(40);
    check_registers("workload");
  endtask

  // One latency case: fragments at the given cycle offsets on the given ports
  // The latency counts rising edges from the one that took the last fragment to the first one at which out_valid
  // is high, so the edge at which out_ready can take the descriptor.
  task automatic latency_case(string what, int handle, int group, int size, int port [8], int offset [8],
                              bit reverse, int expected, inout int worst);
    bit [17:0] seq;
    int        key;
    int        last_offset;
    bit [71:0] fragment [8];
    wait_idle(30);
    seq = next_seq[group];
    next_seq[group]++;
    handle_busy[handle] = 1;
    packets_outstanding++;
    for (int i = 0; i < size; i++) begin
      int index;
      index = reverse ? size - 1 - i : i;
      fragment[i] = fragment_of(handle, index, index == size - 1, group, seq);
    end
    last_offset = 0;
    for (int t = 0; t < 8; t++) begin
      for (int i = 0; i < size; i++)
        if (offset[i] == t)
          push_fragment(port[i], fragment[i]);
      @(posedge core_clk);
    end
    wait_idle(10);
    key = sequence_key(7'(group), seq);
    if (!latency_of.exists(key)) begin
      fail($sformatf("latency %s: no latency recorded", what));
      return;
    end
    $display("latency %s: out_valid seen %0d cycles after the edge that took the last fragment (specified %0d)",
             what, latency_of[key], expected);
    if (latency_of[key] != expected)
      fail($sformatf("latency %s: %0d cycles, the specification gives %0d", what, latency_of[key], expected));
    if (latency_of[key] > worst && expected == 10)
      worst = latency_of[key];
  endtask

  task automatic test_latency();
    int worst;
    int port [8];
    int offset [8];
    int group;

    $display("latency: idle engine, out_ready high");
    out_ready_mode = READY_HIGH;
    measure_latency = 1;
    worst = 0;
    group = 3;
    for (int lane = 0; lane < 2; lane++) begin
      // Single fragment
      port = '{lane, 0, 0, 0, 0, 0, 0, 0};
      offset = '{0, 0, 0, 0, 0, 0, 0, 0};
      latency_case($sformatf("lane %0d, one fragment", lane), 16 + lane, group, 1, port, offset, 0, 10, worst);

      // Back to back on one port
      port = '{3 + lane * 8, 3 + lane * 8, 3 + lane * 8, 3 + lane * 8, 0, 0, 0, 0};
      offset = '{0, 1, 2, 3, 0, 0, 0, 0};
      latency_case($sformatf("lane %0d, four fragments back to back on one port", lane), 32 + lane, group, 4,
                   port, offset, 0, 10, worst);
      latency_case($sformatf("lane %0d, four fragments back to back in reverse order", lane), 34 + lane,
                   group + 1, 4, port, offset, 1, 10, worst);

      // Spread over ports, one per cycle
      port = '{0, 9, 6, 15, 0, 0, 0, 0};
      offset = '{0, 1, 2, 3, 0, 0, 0, 0};
      latency_case($sformatf("lane %0d, four fragments over four ports", lane), 64 + lane, group, 4, port,
                   offset, 0, 10, worst);
      port = '{12, 1, 7, 2, 14, 8, 5, 11};
      offset = '{0, 1, 2, 3, 4, 5, 6, 7};
      latency_case($sformatf("lane %0d, eight fragments over eight ports", lane), 96 + lane, group + 2, 8, port,
                   offset, 1, 10, worst);

      // Several fragments in one cycle
      for (int n = 1; n <= 8; n++) begin
        port = '{0, 3, 5, 6, 8, 10, 13, 15};
        offset = '{0, 0, 0, 0, 0, 0, 0, 0};
        latency_case($sformatf("lane %0d, %0d fragments in one cycle", lane, n), 128 + 2 * n + lane, group + 3,
                     n, port, offset, 0, n + 9, worst);
      end
      group = group + 10;
    end
    measure_latency = 0;
    $display("FIGURE idle_latency_cycles %0d", worst);
    if (worst > 12)
      fail($sformatf("idle latency %0d cycles, the specification's limit is 12", worst));
    check_registers("latency");
  endtask

  // Random traffic over every port
  task automatic test_random();
    int        target;
    bit [31:0] data;

    if (pressure == "heavy") begin
      $display("random: heavy back-pressure on out_ready");
      out_ready_mode = READY_HEAVY;
      target = 1500;
    end
    else begin
      $display("random: out_ready high %0d%% of cycles", 70);
      out_ready_mode = READY_RANDOM;
      out_ready_percent = 70;
      target = 2500;
    end
    valid_gap_percent = 20;
    create_percent = 50;
    max_outstanding = 64;
    traffic_mode = TRAFFIC_RANDOM;

    // Read registers while traffic runs
    while (packets_left < target) begin
      longint taken_before;
      longint left_before;
      int     pick;
      pick = random_below(4);
      taken_before = fragments_taken;
      left_before = packets_left;
      case (pick)
        0: csr_expect(ADDR_ID, ID_VALUE, "random: ID under traffic");
        1: csr_expect(ADDR_STATUS, 32'h100, "random: STATUS under traffic");
        2: begin
          csr_read(ADDR_FRAGMENTS, data);
          if (data > fragments_taken)
            fail($sformatf("random: FRAGMENTS read %0d, more than the %0d fragments taken", data, fragments_taken));
        end
        default: begin
          csr_read(ADDR_PACKETS, data);
          if (data > packets_left)
            fail($sformatf("random: PACKETS read %0d, more than the %0d packets taken", data, packets_left));
        end
      endcase
      wait_cycles(random_below(200));
    end
    traffic_mode = TRAFFIC_NONE;
    out_ready_mode = READY_HIGH;
    wait_idle(40);
    if (packets_outstanding != 0)
      fail($sformatf("random: %0d packets never left", packets_outstanding));
    check_registers("random");
  endtask

  // Single-fragment packets into one lane, so slot writes and release reads meet every cycle
  task automatic slots_phase(string what, int mask, int count);
    longint start_packets;
    longint start_cycle;
    start_packets = packets_left;
    start_cycle = cycle;
    lane_mask = mask;
    traffic_mode = TRAFFIC_SINGLE;
    while (packets_left - start_packets < count)
      wait_cycles(50);
    traffic_mode = TRAFFIC_NONE;
    wait_idle(20);
    $display("slots %s: %0d single-fragment packets in %0d cycles", what, packets_left - start_packets,
             cycle - start_cycle);
  endtask

  // Eight packets of eight fragments on one port, sent index by index from the given index
  // Writes then reach one slot memory eight cycles in a row, and the packets complete and release on
  // consecutive cycles.
  function automatic void send_batch(int lane, int first_index, int group_base);
    bit [71:0] fragment [8][8];
    for (int i = 0; i < 8; i++) begin
      int        h;
      int        g;
      bit [17:0] seq;
      h = free_handle(lane, 0, 0);
      g = group_base + i;
      seq = next_seq[g];
      next_seq[g]++;
      handle_busy[h] = 1;
      packets_outstanding++;
      for (int k = 0; k < 8; k++)
        fragment[i][k] = make_fragment(9'(h), 3'(k), k == 7, 18'($urandom), 16'($urandom), 7'(g), seq);
    end
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 8; i++)
        port_queue[lane].push_back(fragment[i][(first_index + k) % 8]);
  endfunction

  task automatic queue_phase(string what, int mask, int batches);
    longint start_packets;
    longint start_cycle;
    start_packets = packets_left;
    start_cycle = cycle;
    for (int b = 0; b < batches; b++)
      for (int lane = 0; lane < 2; lane++)
        if (mask[lane])
          send_batch(lane, b % 8, 64 * lane + 8 * (b % 8));
    wait_idle(20);
    if (packets_outstanding != 0)
      fail($sformatf("slots %s: %0d packets never left", what, packets_outstanding));
    $display("slots %s: %0d eight-fragment packets sent index by index in %0d cycles", what,
             packets_left - start_packets, cycle - start_cycle);
  endtask

  // A run of eight held packets released on consecutive cycles, while one slot memory takes a burst of writes
  // The writes of the given index arrive just behind the fragment that starts the run, so they meet its reads
  // and the memory's write queue fills up to its credits.
  task automatic burst_round(int lane, int index);
    bit [71:0] fragment [8][8];
    bit [17:0] first_seq;
    int        held_group;
    held_group = 120 + lane;
    first_seq = next_seq[held_group];

    // Hold the later seven packets of the run
    for (int q = 1; q < 8; q++) begin
      int h;
      h = free_handle(lane, 0, 0);
      handle_busy[h] = 1;
      packets_outstanding++;
      for (int k = 0; k < 8; k++)
        push_fragment(lane + 2 * random_below(8),
                      make_fragment(9'(h), 3'(k), k == 7, 18'($urandom), 16'($urandom), 7'(held_group),
                                    first_seq + 18'(q)));
    end
    next_seq[held_group] = first_seq + 8;
    wait_idle(10);

    // Start the run, then write one index of eight new packets behind it
    begin
      int h;
      h = free_handle(lane, 0, 0);
      handle_busy[h] = 1;
      packets_outstanding++;
      for (int k = 0; k < 8; k++)
        push_fragment(lane, make_fragment(9'(h), 3'(k), k == 7, 18'($urandom), 16'($urandom), 7'(held_group),
                                          first_seq));
    end
    for (int i = 0; i < 8; i++) begin
      int        h;
      int        g;
      bit [17:0] seq;
      h = free_handle(lane, 0, 0);
      g = 16 * lane + i;
      seq = next_seq[g];
      next_seq[g]++;
      handle_busy[h] = 1;
      packets_outstanding++;
      for (int k = 0; k < 8; k++)
        fragment[i][k] = make_fragment(9'(h), 3'(k), k == 7, 18'($urandom), 16'($urandom), 7'(g), seq);
    end
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 8; i++)
        push_fragment(lane, fragment[i][(index + k) % 8]);
    wait_idle(10);
    if (packets_outstanding != 0)
      fail($sformatf("slots burst lane %0d index %0d: %0d packets never left", lane, index, packets_outstanding));
  endtask

  task automatic test_slots();
    $display("slots: single-fragment packets, one per cycle per lane, out_ready high");
    out_ready_mode = READY_HIGH;
    single_group = 0;
    slots_phase("lane 0", 1, 1500);
    slots_phase("lane 1", 2, 1500);
    slots_phase("both lanes", 3, 1500);

    // Send writes and releases in runs
    $display("slots: eight-fragment packets sent index by index, out_ready high");
    queue_phase("write queues, lane 0", 1, 16);
    queue_phase("write queues, lane 1", 2, 16);
    queue_phase("write queues, both lanes", 3, 16);
    $display("slots: bursts of writes to one slot memory during a run of releases");
    for (int round = 0; round < 4; round++)
      for (int lane = 0; lane < 2; lane++)
        for (int index = 0; index < 8; index++)
          burst_round(lane, index);
    $display("slots: %0d packets out after the bursts, cycle %0d", packets_left, cycle);
    check_registers("slots");
  endtask

  // Each port's share when only some ports offer
  task automatic ports_phase(string what, int mask);
    longint lane_total [2];
    int     lane_ports [2];
    port_mask = mask;
    traffic_mode = TRAFFIC_WORKLOAD;
    wait_cycles(200);
    for (int p = 0; p < PORTS; p++)
      port_fragments[p] = 0;
    wait_cycles(512);
    traffic_mode = TRAFFIC_NONE;
    lane_total = '{0, 0};
    lane_ports = '{0, 0};
    $write("ports %s: fragments taken per port", what);
    for (int p = 0; p < PORTS; p++) begin
      $write(" %0d", port_fragments[p]);
      if (mask[p]) begin
        lane_total[p % 2] += port_fragments[p];
        lane_ports[p % 2]++;
      end
    end
    $write("\n");

    // Check each offering port against half of an even share of its lane
    for (int p = 0; p < PORTS; p++) begin
      if (mask[p] && port_fragments[p] * lane_ports[p % 2] * 2 < lane_total[p % 2])
        fail($sformatf("ports %s: port %0d took %0d of the %0d fragments of its lane", what, p, port_fragments[p],
                       lane_total[p % 2]));
      if (!mask[p] && port_fragments[p] != 0)
        fail($sformatf("ports %s: port %0d took a fragment that it did not offer", what, p));
    end
    wait_idle(30);
  endtask

  task automatic test_ports();
    $display("ports: even ports send even handles and odd ports odd ones, from some ports only, out_ready high");
    out_ready_mode = READY_HIGH;
    ports_phase("west", 16'h00FF);
    ports_phase("south", 16'hFF00);
    ports_phase("west even, south odd", 16'hAA55);
    ports_phase("twelve ports", 16'h7777);
    port_mask = 16'hFFFF;
    check_registers("ports");
  endtask

  // Late fragments against held packets on every handle
  task automatic test_held();
    bit [17:0] base;
    int        handle;
    int        partner;
    int        group;

    $display("held: late fragments against a complete packet that waits, on every handle");
    out_ready_mode = READY_HIGH;

    // Follow the completing fragment closely with a fragment of another packet
    for (int gap = 1; gap <= 6; gap++)
      for (int lane = 0; lane < 2; lane++) begin
        group = 100 + 2 * gap + lane;
        handle = 400 + 4 * gap + lane;
        push_fragment(lane, fragment_of(handle, 0, 1, group, 1));
        wait_cycles(gap);
        push_fragment(lane + 8, fragment_of(handle, 0, 1, group, 5));
        wait_idle(20);
        expect_outcomes(1, 0, 1, $sformatf("held, lane %0d, another packet %0d cycles behind", lane, gap));
        push_fragment(lane + 4, fragment_of(handle + 2, 0, 1, group, 0));
        wait_idle(20);
        expect_outcomes(1, 0, 0, $sformatf("held, lane %0d, gap %0d, group released", lane, gap));
      end
    check_registers("held, fragments close behind");
    for (int round = 0; round < 8; round++) begin
      base = 18'(2 * round);

      // Hold the second packet of each group
      for (group = 0; group < 64; group++) begin
        handle = 64 * round + group;
        push_fragment(group % PORTS, fragment_of(handle, 0, 1, group, base + 1));
      end
      wait_idle(30);
      expect_outcomes(64, 0, 0, $sformatf("held round %0d, packets held", round));
      if (model.released.size() != 0)
        fail($sformatf("held round %0d: a packet was released ahead of its group", round));

      // Send each held handle a fragment of another packet
      for (group = 0; group < 64; group++) begin
        handle = 64 * round + group;
        if (group % 2 == 0)
          push_fragment((group + 5) % PORTS, fragment_of(handle, 0, 0, group, base + 5));
        else
          push_fragment((group + 5) % PORTS, fragment_of(handle, 0, 1, group + 64, base + 1));
      end
      wait_idle(30);
      expect_outcomes(0, 0, 64, $sformatf("held round %0d, fragments of other packets", round));
      csr_expect(ADDR_PACKETS, model.packets, $sformatf("held round %0d, nothing leaves", round));

      // Release each group with its earlier sequence on a second handle
      for (group = 0; group < 64; group++) begin
        partner = (64 * round + group + 256) % 512;
        push_fragment((group + 9) % PORTS, fragment_of(partner, 0, 1, group, base));
      end
      wait_idle(30);
      expect_outcomes(64, 0, 0, $sformatf("held round %0d, groups released", round));

      // Send a stray copy of each released packet
      for (group = 0; group < 64; group++) begin
        handle = 64 * round + group;
        push_fragment((group + 3) % PORTS, fragment_of(handle, 0, 1, group, base + 1));
      end
      wait_idle(30);
      expect_outcomes(0, 0, 64, $sformatf("held round %0d, stray fragments", round));
      check_registers($sformatf("held round %0d", round));
    end
  endtask

  // Register map checks
  task automatic check_register_map();
    bit [31:0] data;
    csr_expect(ADDR_ID, ID_VALUE, "ID");
    csr_expect(12'h001, ID_VALUE, "ID through byte address 1");
    csr_expect(12'h007, 32'h1, "CONTROL through byte address 7");
    csr_expect(ADDR_STATUS, 32'h100, "STATUS after initialization");
    csr_expect(12'h024, 0, "unmapped 0x024");
    csr_expect(12'hFFC, 0, "unmapped 0xFFC");
    csr_write_register(12'h024, 32'hFFFFFFFF);
    csr_write_register(12'h800, 32'hFFFFFFFF);
    csr_write_register(ADDR_ID, 32'h0);
    csr_expect(12'h024, 0, "unmapped 0x024 after a write");
    csr_expect(12'h800, 0, "unmapped 0x800 after a write");
    csr_expect(ADDR_ID, ID_VALUE, "ID after a write");
    check_registers("register map");

    // Read and write each counter
    for (int i = 4; i <= 8; i++) begin
      data = $urandom;
      csr_write_register(12'(4 * i), data);
      csr_expect(12'(4 * i), data, "counter write");
    end
    for (int i = 4; i <= 8; i++)
      csr_write_register(12'(4 * i), 0);

    // Writes to STATUS bit 8 and FIRST_ERROR leave nothing set
    csr_write_register(ADDR_STATUS, 32'hFFFFFFFF);
    csr_write_register(ADDR_FIRST_ERROR, 32'hFFFFFFFF);
    check_registers("register writes");
  endtask

  // Duplicate rules
  task automatic errors_duplicates();
    bit [71:0] f [$];

    $display("errors: duplicate fragments");

    // Index already taken
    f = '{fragment_of(16, 0, 0, 100, 0), fragment_of(16, 0, 0, 100, 0), fragment_of(16, 1, 1, 100, 0)};
    send_in_order(2, f);
    wait_idle(30);
    expect_outcomes(2, 1, 0, "index already taken");
    csr_expect(ADDR_FIRST_ERROR, {1'b1, 5'd0, 2'd1, 1'b0, 7'd100, 7'd0, 9'd16}, "FIRST_ERROR after a duplicate");
    csr_expect(ADDR_STATUS, 32'h101, "STATUS after a duplicate");
    check_registers("index already taken");
    csr_write_register(ADDR_FIRST_ERROR, 32'hFFFFFFFF);
    csr_write_register(ADDR_STATUS, 32'h0);
    csr_write_register(ADDR_STATUS, 32'h6);
    csr_expect(ADDR_STATUS, 32'h101, "STATUS after writing zeros over duplicate");
    csr_write_register(ADDR_STATUS, 32'h1);
    csr_expect(ADDR_STATUS, 32'h100, "STATUS after clearing duplicate");

    // Above a known last index, and a second last flag
    f = '{fragment_of(35, 2, 1, 101, 0), fragment_of(35, 5, 0, 101, 0), fragment_of(35, 3, 0, 101, 0),
          fragment_of(35, 2, 1, 101, 0), fragment_of(35, 1, 1, 101, 0), fragment_of(35, 0, 0, 101, 0),
          fragment_of(35, 1, 0, 101, 0)};
    send_in_order(9, f);
    wait_idle(30);
    expect_outcomes(3, 4, 0, "above the last index and a second last flag");
    csr_expect(ADDR_FIRST_ERROR, {1'b1, 5'd0, 2'd1, 1'b0, 7'd101, 7'd0, 9'd35}, "FIRST_ERROR, odd handle");
    check_registers("above the last index");

    // A last fragment below a taken index (5, then 2 with last, then 0 and 1) must not complete
    csr_write_register(ADDR_FIRST_ERROR, 0);
    f = '{fragment_of(68, 5, 0, 102, 0), fragment_of(68, 2, 1, 102, 0), fragment_of(68, 0, 0, 102, 0),
          fragment_of(68, 1, 0, 102, 0)};
    send_in_order(4, f);
    wait_idle(60);
    expect_outcomes(3, 1, 0, "last fragment below a taken index");
    csr_expect(ADDR_PACKETS, model.packets, "no packet leaves for indices 5, 2 last, 0, 1");
    f = '{fragment_of(68, 2, 0, 102, 0), fragment_of(68, 3, 0, 102, 0), fragment_of(68, 4, 0, 102, 0),
          fragment_of(68, 6, 1, 102, 0)};
    send_in_order(13, f);
    wait_idle(30);
    expect_outcomes(4, 0, 0, "completing the packet of indices 0 to 6");
    check_registers("last fragment below a taken index");
    csr_write_register(ADDR_FIRST_ERROR, 0);
    csr_write_register(ADDR_STATUS, 32'h7);
  endtask

  // Late fragment rules
  task automatic errors_late_fragments();
    bit [71:0] f [$];
    bit [71:0] stray;

    $display("errors: late fragments");

    // An open packet with another group or sequence
    f = '{fragment_of(81, 0, 0, 103, 0), fragment_of(81, 1, 0, 103, 1), fragment_of(81, 1, 0, 104, 0),
          fragment_of(81, 1, 1, 103, 0)};
    send_in_order(6, f);
    wait_idle(30);
    expect_outcomes(2, 0, 2, "open packet with another group or sequence");
    csr_expect(ADDR_FIRST_ERROR, {1'b1, 5'd0, 2'd2, 1'b0, 7'd103, 7'd0, 9'd81}, "FIRST_ERROR after a late fragment");
    csr_expect(ADDR_STATUS, 32'h102, "STATUS after a late fragment");
    check_registers("open packet with another group or sequence");

    // A stray copy of a released packet's fragment, then the handle's next packet
    stray = fragment_of(81, 0, 0, 103, 0);
    push_fragment(11, stray);
    wait_idle(30);
    expect_outcomes(0, 0, 1, "stray fragment of a released packet");
    next_seq[103] = 1;
    f = '{fragment_of(81, 0, 0, 103, 1)};
    send_in_order(1, f);
    wait_idle(20);
    push_fragment(7, stray);
    wait_idle(20);
    push_fragment(5, fragment_of(81, 1, 1, 103, 1));
    wait_idle(30);
    expect_outcomes(2, 0, 1, "stray fragment while the next packet is open");
    push_fragment(14, fragment_of(81, 1, 1, 103, 1));
    wait_idle(30);
    expect_outcomes(0, 0, 1, "stray fragment of the next packet after it left");
    check_registers("stray fragments");

    // A complete packet held for an earlier sequence
    f = '{fragment_of(98, 0, 0, 105, 1), fragment_of(98, 1, 1, 105, 1)};
    send_in_order(8, f);
    wait_idle(40);
    f = '{fragment_of(98, 0, 0, 105, 1), fragment_of(98, 2, 1, 105, 1), fragment_of(98, 0, 0, 105, 7)};
    send_in_order(10, f);
    wait_idle(40);
    expect_outcomes(2, 0, 3, "fragments of a complete packet that waits for its turn");
    csr_expect(ADDR_PACKETS, model.packets, "a held packet does not leave");
    f = '{fragment_of(100, 0, 1, 105, 0)};
    send_in_order(15, f);
    wait_idle(30);
    expect_outcomes(1, 0, 0, "the earlier sequence releases both");

    // The same on an odd handle, with a fragment of another group as well
    f = '{fragment_of(99, 1, 1, 112, 1), fragment_of(99, 0, 0, 112, 1)};
    send_in_order(3, f);
    wait_idle(40);
    f = '{fragment_of(99, 0, 0, 112, 1), fragment_of(99, 0, 0, 112, 5), fragment_of(99, 2, 1, 113, 0)};
    send_in_order(12, f);
    wait_idle(40);
    expect_outcomes(2, 0, 3, "fragments of a complete odd-handle packet that waits for its turn");
    csr_expect(ADDR_PACKETS, model.packets, "a held odd-handle packet does not leave");
    f = '{fragment_of(101, 0, 1, 112, 0)};
    send_in_order(6, f);
    wait_idle(30);
    expect_outcomes(1, 0, 0, "the earlier sequence releases both odd-handle packets");
    check_registers("late fragments");
    csr_write_register(ADDR_FIRST_ERROR, 0);
    csr_write_register(ADDR_STATUS, 32'h7);
  endtask

  // Late packet rules
  task automatic errors_late_packets();
    bit [71:0] f [$];

    $display("errors: late packets");

    // Outside the window, then the dropped handle is reused
    f = '{fragment_of(112, 0, 0, 106, 8), fragment_of(112, 1, 1, 106, 8)};
    send_in_order(0, f);
    wait_idle(40);
    expect_outcomes(2, 0, 0, "packet eight ahead of the expected sequence");
    csr_expect(ADDR_LATE_PACKETS, 1, "LATE_PACKETS after a packet outside the window");
    csr_expect(ADDR_FIRST_ERROR, {1'b1, 5'd0, 2'd3, 1'b0, 7'd106, 7'd0, 9'd112}, "FIRST_ERROR after a late packet");
    csr_expect(ADDR_STATUS, 32'h104, "STATUS after a late packet");
    model.dropped.delete();
    push_fragment(3, fragment_of(112, 1, 1, 106, 8));
    wait_idle(30);
    expect_outcomes(0, 0, 1, "stray fragment of a dropped packet");
    f = '{fragment_of(112, 1, 1, 106, 0), fragment_of(112, 0, 0, 106, 0)};
    send_in_order(12, f);
    wait_idle(30);
    expect_outcomes(2, 0, 0, "dropped handle reused");
    check_registers("packet outside the window");

    // One behind the expected sequence, which wraps
    f = '{fragment_of(113, 0, 1, 107, 18'h3FFFF)};
    send_in_order(1, f);
    wait_idle(40);
    model.dropped.delete();
    for (int s = 0; s < 8; s++) begin
      f = '{fragment_of(114 + 2 * s, 0, 1, 107, 7 - s)};
      send_in_order(s, f);
    end
    wait_idle(40);
    expect_outcomes(9, 0, 0, "sequence behind the window, then a full window");
    check_registers("sequence behind the window");

    // A second packet with a held sequence
    f = '{fragment_of(130, 0, 1, 108, 2)};
    send_in_order(2, f);
    wait_idle(30);
    f = '{fragment_of(132, 0, 0, 108, 2), fragment_of(132, 1, 1, 108, 2)};
    send_in_order(4, f);
    wait_idle(30);
    model.dropped.delete();
    f = '{fragment_of(132, 0, 1, 108, 0), fragment_of(134, 0, 1, 108, 1)};
    send_in_order(6, f);
    wait_idle(30);
    expect_outcomes(5, 0, 0, "second packet with a held sequence");
    check_registers("second packet with a held sequence");
    csr_write_register(ADDR_FIRST_ERROR, 0);
    csr_write_register(ADDR_STATUS, 32'h7);
  endtask

  // FIRST_ERROR keeps the first error and takes lane 0 first
  task automatic errors_first_error();
    bit [71:0] f [$];

    $display("errors: FIRST_ERROR order");
    f = '{fragment_of(150, 0, 0, 109, 0), fragment_of(151, 0, 0, 109, 1)};
    send_in_order(5, f);
    wait_idle(30);
    push_fragment(5, fragment_of(151, 0, 0, 109, 1));
    wait_idle(30);
    push_fragment(5, fragment_of(150, 0, 0, 109, 0));
    wait_idle(30);
    csr_expect(ADDR_FIRST_ERROR, {1'b1, 5'd0, 2'd1, 1'b0, 7'd109, 7'd0, 9'd151}, "FIRST_ERROR keeps the first");

    // Errors in both lanes in one cycle, odd handle on the lower port
    for (int trial = 0; trial < 2; trial++) begin
      csr_write_register(ADDR_FIRST_ERROR, 0);
      wait_cycles(10);
      push_fragment(trial == 0 ? 0 : 8, fragment_of(151, 0, 0, 109, 1));
      push_fragment(trial == 0 ? 9 : 1, fragment_of(150, 0, 0, 109, 0));
      wait_idle(30);
      csr_expect(ADDR_FIRST_ERROR, {1'b1, 5'd0, 2'd1, 1'b0, 7'd109, 7'd0, 9'd150},
                 "FIRST_ERROR takes lane 0 first");
    end
    model.first_error = {1'b1, 5'd0, 2'd1, 1'b0, 7'd109, 7'd0, 9'd150};
    expect_outcomes(2, 6, 0, "FIRST_ERROR order");
    check_registers("FIRST_ERROR order");
  endtask

  // CONTROL.ingress_enable closes every port
  // The core_clk edges after each CONTROL write count from the end of the access, which comes after csr_ack has
  // risen and fallen, so the write has been performed whatever the phase of reg_clk against core_clk.
  task automatic errors_ingress_enable();
    $display("errors: CONTROL.ingress_enable");
    csr_write_register(ADDR_CONTROL, 0);
    wait_cycles(4);
    check_ingress_closed = 1;
    for (int p = 0; p < PORTS; p++)
      send_packet(160 + p, 60 + p, 1, 0, p);
    wait_cycles(100);
    if (queued_fragments() != PORTS)
      fail("fragments were taken while CONTROL.ingress_enable was 0");
    csr_expect(ADDR_CONTROL, 0, "CONTROL after writing 0");
    check_ingress_closed = 0;
    csr_write_register(ADDR_CONTROL, 1);
    wait_idle(30);
    expect_outcomes(16, 0, 0, "ports reopened");
    check_registers("CONTROL.ingress_enable");

    // Close the ports under traffic: what was taken still completes
    for (int h = 0; h < 256; h++)
      handle_reserved[h] = 1;
    for (int g = 96; g < 128; g++)
      group_reserved[g] = 1;
    valid_gap_percent = 0;
    create_percent = 50;
    max_outstanding = 48;
    traffic_mode = TRAFFIC_RANDOM;
    wait_cycles(300);
    csr_write_register(ADDR_CONTROL, 0);
    wait_cycles(4);
    traffic_mode = TRAFFIC_NONE;
    check_ingress_closed = 1;
    wait_cycles(200);
    if (model.released.size() != 0)
      fail($sformatf("%0d complete packets did not leave while the ports were closed", model.released.size()));
    check_ingress_closed = 0;
    csr_write_register(ADDR_CONTROL, 1);
    wait_idle(30);
    if (packets_outstanding != 0)
      fail($sformatf("%0d packets did not leave after the ports reopened", packets_outstanding));
    for (int i = 0; i < 3; i++)
      outcome_count[i] = 0;
    check_registers("CONTROL.ingress_enable under traffic");
  endtask

  // Sweep an error over every cycle of a register write
  // Where the write and the event meet depends on the crossing, so the bench moves the event one cycle at a time,
  // from about 36 cycles before the request to 44 after it, and checks that each outcome is one that the
  // specification allows and that the outcomes change only once.
  // Offset k places the event k - SWEEP_LEAD core_clk edges after the edge that first samples the write, the first
  // core_clk edge after the reg_clk edge that takes csr_req. Counted from the reg_clk edge that starts the
  // iteration instead, that edge moves by a cycle with the phase of reg_clk against core_clk, which is fixed only
  // where core_clk runs a whole number of cycles a reg_clk cycle; every iteration and every ratio then shares
  // one scale, whereas starting each iteration at one phase would serve only ratios whose phases repeat.
  task automatic sweep(int kind);
    bit [31:0] data;
    bit [31:0] written;
    int        outcome;
    int        previous;
    bit        seen [2];
    bit [71:0] f [$];
    int        handle;
    int        first_after;
    longint    lead_low;
    longint    lead_high;

    $display("errors: concurrency sweep %0d", kind);
    first_after = -1;
    lead_low = -1;
    lead_high = -1;
    f = '{fragment_of(176, 0, 0, 111, 0), fragment_of(178, 0, 0, 111, 1)};
    send_in_order(0, f);
    wait_idle(30);
    push_fragment(0, fragment_of(176, 0, 0, 111, 0));
    wait_idle(30);
    previous = 0;
    seen[0] = 0;
    seen[1] = 0;
    for (int k = 0; k < 80; k++) begin
      longint sample_edge;
      longint taken_edge;
      longint lead;
      handle = k % 2 == 0 ? 176 : 178;
      written = kind == 0 ? 32'h1000 * (k + 1) : kind == 1 ? 32'h1 : 32'h0;
      @(negedge reg_clk);

      // csr_access raises csr_req on the ninth falling reg_clk edge from here, and the rising edge after it takes it
      sample_edge = core_edge_after(time_ps() + 9 * REG_PERIOD_PS + REG_PERIOD_PS / 2);
      lead = sample_edge - edge_count;
      lead_low = lead_low < 0 || lead < lead_low ? lead : lead_low;
      lead_high = lead > lead_high ? lead : lead_high;
      if (lead < SWEEP_LEAD)
        fail($sformatf("sweep %0d: the write is sampled %0d core_clk edges after the start, fewer than %0d", kind,
                       lead, SWEEP_LEAD));
      fork
        begin
          bit [31:0] unused;
          wait_reg_cycles(8);
          csr_access(1, kind == 0 ? ADDR_DUPLICATES : kind == 1 ? ADDR_STATUS : ADDR_FIRST_ERROR, written, unused);
        end
        begin
          @(posedge csr_req);
          @(posedge reg_clk);
          taken_edge = edge_count;
        end
        begin
          repeat (k + lead - SWEEP_LEAD) @(posedge core_clk);
          push_fragment(0, fragment_of(handle, 0, 0, 111, handle == 176 ? 0 : 1));
        end
      join
      if (taken_edge + 1 != sample_edge)
        fail($sformatf("sweep %0d: the write was first sampled at core_clk edge %0d, the bench counted from %0d", kind,
                       taken_edge + 1, sample_edge));
      wait_idle(30);
      case (kind)
        0: begin
          csr_read(ADDR_DUPLICATES, data);
          outcome = data == written + 1 ? 1 : 0;
          if (data != written && data != written + 1)
            fail($sformatf("sweep %0d: DUPLICATES read 0x%08h after writing 0x%08h with one duplicate", k, data,
                           written));
          model.duplicates = data;
        end
        1: begin
          csr_read(ADDR_STATUS, data);
          outcome = data[0];
          if (data != 32'h100 && data != 32'h101)
            fail($sformatf("sweep %0d: STATUS read 0x%08h", k, data));
          model.status_bits = data[2:0];
        end
        default: begin
          csr_read(ADDR_FIRST_ERROR, data);
          outcome = data[31];
          if (data != 0 && data != {1'b1, 5'd0, 2'd1, 1'b0, 7'd111, 7'd0, 9'(handle)})
            fail($sformatf("sweep %0d: FIRST_ERROR read 0x%08h, expected empty or handle %0d", k, data, handle));
          model.first_error = data;
        end
      endcase
      seen[outcome] = 1;
      if (previous == 0 && outcome == 1) begin
        $display("errors: sweep %0d, first event after the write at offset %0d", kind, k);
        first_after = k;
      end
      if (previous == 1 && outcome == 0)
        fail($sformatf("sweep %0d: an event after the write went back to the earlier outcome at offset %0d", kind,
                       k));
      previous = outcome;
    end
    $display("errors: sweep %0d ends with outcome %0d", kind, previous);
    $display("errors: sweep %0d, the write first sampled %0d to %0d core_clk edges after an iteration's start", kind,
             lead_low, lead_high);
    crossing[kind] = first_after;
    if (!seen[0] || !seen[1])
      fail($sformatf("sweep %0d did not cross the cycle of the write", kind));
    outcome_count[OUTCOME_DUPLICATE] = 0;
    outcome_count[OUTCOME_STORED] = 0;
  endtask

  task automatic test_errors();
    $display("errors: register map");
    check_register_map();

    // Counters wrap
    csr_write_register(ADDR_FRAGMENTS, 32'hFFFFFFFE);
    csr_write_register(ADDR_PACKETS, 32'hFFFFFFFF);
    send_packet(20, 99, 3, 1, -1);
    wait_idle(30);
    expect_outcomes(3, 0, 0, "wrapping counters");
    csr_expect(ADDR_FRAGMENTS, 1, "FRAGMENTS wraps");
    csr_expect(ADDR_PACKETS, 0, "PACKETS wraps");

    errors_duplicates();
    errors_late_fragments();
    errors_late_packets();
    errors_first_error();
    errors_ingress_enable();
    sweep(0);
    sweep(1);
    sweep(2);

    // Compare the three sweeps
    // This assumes that writes to a counter, STATUS and FIRST_ERROR take equally long and that one error updates
    // all three in one cycle.
    // An increment in the cycle of a counter write is lost, while a status set or a capture in the cycle of a
    // clear is kept, so the counter's outcome changes exactly one offset later than the other two.
    if (crossing[0] != crossing[1] + 1 || crossing[2] != crossing[1])
      fail($sformatf("same-cycle outcomes: counter write at offset %0d, STATUS clear %0d, FIRST_ERROR clear %0d",
                     crossing[0], crossing[1], crossing[2]));
    check_registers("errors");
  endtask

  // Core reset in mid-traffic
  task automatic core_reset_restart(string what);
    int groups [2];
    int p;
    bit [71:0] f;

    // Present a fragment on every port through the reset, for the first cycle after initialization
    groups = '{40, 41};
    p = 0;
    for (int g = 0; g < 2; g++)
      for (int s = 0; s < 2; s++) begin
        int h;
        h = 2 * (g * 2 + s) + s;
        handle_busy[h] = 1;
        packets_outstanding++;
        next_seq[groups[g]]++;
        for (int i = 0; i < 4; i++) begin
          f = fragment_of(h, 3 - i, i == 0, groups[g], s);
          push_fragment(p, f);
          p++;
        end
      end
    for (int q = 0; q < PORTS; q++)
      presented[q] = 1;
  endtask

  task automatic core_reset_after(string what);
    wait_init();
    wait_cycles(2);
    if (first_take_count != PORTS)
      fail($sformatf("%s: %0d ports took a fragment in the first cycle after initialization, expected 16", what,
                     first_take_count));
    wait_idle(30);
    if (packets_outstanding != 0)
      fail($sformatf("%s: %0d packets did not leave after the reset", what, packets_outstanding));
  endtask

  task automatic test_core_reset();
    bit [31:0] data;
    bit [31:0] kept;
    bit        cleared_before;
    bit [71:0] f [$];

    for (int h = 500; h < 512; h++)
      handle_reserved[h] = 1;
    for (int g = 120; g < 128; g++)
      group_reserved[g] = 1;
    valid_gap_percent = 10;
    create_percent = 60;
    max_outstanding = 64;

    // Traffic with an error on record
    $display("core_reset: traffic with an error on record");
    f = '{fragment_of(500, 0, 0, 120, 0), fragment_of(500, 0, 0, 120, 0)};
    send_in_order(0, f);
    out_ready_mode = READY_RANDOM;
    out_ready_percent = 80;
    traffic_mode = TRAFFIC_RANDOM;
    wait_cycles(1500);
    csr_expect(ADDR_FIRST_ERROR, {1'b1, 5'd0, 2'd1, 1'b0, 7'd120, 7'd0, 9'd500}, "FIRST_ERROR before reset");

    // Reset with out_ready low and a read in flight
    // The reset comes three falling reg_clk edges into the read, with csr_ack still low. At four core_clk cycles a
    // reg_clk cycle the read's answer is then still in core_clk at any phase of reg_clk. At other ratios, and at
    // some phases of 1.111 ns, the answer is already in the reg_clk synchronizer, and the register bridge completes
    // the read with its data from before the reset, against the interface's Core reset section. That fault of the
    // design is listed as open, and the case stays as it is.
    $display("core_reset: reset with out_ready low and a read in flight");
    out_ready_mode = READY_LOW;
    wait_cycles(300);
    fork
      csr_read(ADDR_FIRST_ERROR, data);
      begin
        wait_reg_cycles(3);
        traffic_mode = TRAFFIC_NONE;
        if (out_valid !== 1'b1 || csr_req !== 1'b1 || csr_ack !== 1'b0)
          fail("core_reset: out_valid low or no access in flight when the reset came, so the case was not covered");
        assert_core_reset();
        out_ready_mode = READY_HIGH;
        core_reset_restart("first reset");
        wait_cycles(24);
        release_core_reset();
      end
    join
    if (data !== 0)
      fail($sformatf("read in flight across a core reset gave 0x%08h, expected the reset value 0", data));
    core_reset_after("first reset");
    check_registers("after the first core reset");

    // Reset with a write in flight, and a read during the clearing
    // The write is performed after the reset on either side of it, and the STATUS read is judged by where it falls
    // against the clearing as the bench sees it, so neither outcome depends on the phase of reg_clk.
    $display("core_reset: reset with a write in flight");
    traffic_mode = TRAFFIC_RANDOM;
    wait_cycles(800);
    fork
      csr_write_register(ADDR_DUPLICATES, 32'h5A5A);
      begin
        wait_reg_cycles(2);
        traffic_mode = TRAFFIC_NONE;
        assert_core_reset();
        core_reset_restart("second reset");
        wait_cycles(20);
        release_core_reset();
      end
    join
    model.write_register(ADDR_DUPLICATES, 32'h5A5A);
    cleared_before = init_seen;
    csr_read(ADDR_STATUS, data);
    if (!init_seen && data !== 32'h0)
      fail($sformatf("STATUS read during the clearing gave 0x%08h, expected 0", data));
    if (cleared_before && data !== 32'h100)
      fail($sformatf("STATUS read after the clearing gave 0x%08h, expected 0x100", data));
    if (data !== 32'h0 && data !== 32'h100)
      fail($sformatf("STATUS read around the end of the clearing gave 0x%08h", data));
    $display("core_reset: STATUS read 0x%08h, acknowledged %s in_ready rose", data, init_seen ? "after" : "before");
    core_reset_after("second reset");
    check_registers("after the second core reset");

    // Reset while csr_ack is high and csr_req is held
    $display("core_reset: reset with csr_ack high and csr_req held");
    traffic_mode = TRAFFIC_RANDOM;
    wait_cycles(800);
    @(negedge reg_clk);
    csr_write = 0;
    csr_addr = ADDR_FRAGMENTS;
    csr_req = 1;
    for (int i = 0; i < 200 && csr_ack !== 1'b1; i++)
      @(negedge reg_clk);
    kept = csr_rdata;
    traffic_mode = TRAFFIC_NONE;
    assert_core_reset();
    core_reset_restart("third reset");
    wait_cycles(20);
    release_core_reset();
    for (int i = 0; i < 200 && csr_ack !== 1'b1; i++)
      @(negedge reg_clk);
    if (csr_ack !== 1'b1)
      fail("csr_ack did not return after the core reset with csr_req held");
    else if (csr_rdata !== kept)
      fail($sformatf("acknowledged read changed across the core reset: 0x%08h, then 0x%08h", kept, csr_rdata));
    csr_req = 0;
    while (csr_ack !== 1'b0)
      @(negedge reg_clk);
    core_reset_after("third reset");
    check_registers("after the third core reset");

    // Traffic again, then compare
    traffic_mode = TRAFFIC_RANDOM;
    out_ready_mode = READY_RANDOM;
    wait_cycles(1500);
    traffic_mode = TRAFFIC_NONE;
    out_ready_mode = READY_HIGH;
    wait_idle(40);
    check_registers("core_reset");
  endtask

  // Short register reset across one read
  // The read is taken at edge 0, and reg_rst_n is low over edge `at` alone, so the port is in reset for edges
  // at to at + 2. csr_req stays high, and the monitor judges when the new access is taken and acknowledged.
  task automatic reg_reset_across_read(int at, bit [11:0] address, bit [31:0] expected);
    longint first;
    wait_reg_cycles(8);
    csr_write = 0;
    csr_addr = address;
    csr_req = 1;
    first = reg_edge + 1;
    repeat (at - 1)
      @(posedge reg_clk);
    assert_reg_reset();
    release_reg_reset();
    for (int i = 0; i < 40 && csr_ack !== 1'b1; i++)
      @(negedge reg_clk);
    if (csr_ack !== 1'b1)
      fail($sformatf("reg_reset: no csr_ack for the read held across a reset at edge %0d", at));
    else if (csr_rdata !== expected)
      fail($sformatf("reg_reset: read held across a reset at edge %0d gave 0x%08h, expected 0x%08h", at,
                     csr_rdata, expected));
    $display("reg_reset: reset at edge %0d of a read, csr_ack high after edge %0d", at, reg_edge - first);
    csr_req = 0;
    while (csr_ack !== 1'b0)
      @(negedge reg_clk);
  endtask

  // Short register reset across a write that is dropped, then another access at once
  // The write was taken before the reset, so it must take effect, and the read raised straight after the
  // release must return its own register.
  task automatic reg_reset_across_write(int at, bit [31:0] value);
    bit [31:0] data;
    wait_reg_cycles(8);
    csr_write = 1;
    csr_addr = ADDR_LATE_PACKETS;
    csr_wdata = value;
    csr_req = 1;
    repeat (at - 1)
      @(posedge reg_clk);
    assert_reg_reset();
    csr_req = 0;
    release_reg_reset();
    csr_read(ADDR_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("reg_reset: read after a reset at edge %0d of a write gave 0x%08h", at, data));
    model.write_register(ADDR_LATE_PACKETS, value);
    csr_expect(ADDR_LATE_PACKETS, value, "write taken before a register reset");
  endtask

  // Register-port reset in mid-traffic
  task automatic test_reg_reset();
    bit [31:0] data;
    bit [31:0] old;
    int        acks;

    valid_gap_percent = 10;
    create_percent = 60;
    max_outstanding = 64;
    out_ready_mode = READY_RANDOM;
    out_ready_percent = 80;
    traffic_mode = TRAFFIC_RANDOM;
    csr_write_register(ADDR_LATE_FRAGMENTS, 32'h1234);
    wait_cycles(500);

    for (int round = 0; round < 3; round++) begin
      // Plain reset, then an access in the first cycle after it
      $display("reg_reset: round %0d, reset alone", round);
      assert_reg_reset();
      wait_reg_cycles(3 + round);
      release_reg_reset();
      csr_expect(ADDR_ID, ID_VALUE, "access in the first cycle after the register reset");
      csr_expect(ADDR_LATE_FRAGMENTS, 32'h1234, "LATE_FRAGMENTS kept through the register reset");

      // Read in flight with csr_req held across the reset
      $display("reg_reset: round %0d, read in flight, csr_req held", round);
      @(negedge reg_clk);
      csr_write = 0;
      csr_addr = ADDR_ID;
      csr_req = 1;
      wait_reg_cycles(1 + round);
      assert_reg_reset();
      wait_reg_cycles(3);
      release_reg_reset();
      acks = 0;
      for (int i = 0; i < 200 && csr_ack !== 1'b1; i++)
        @(negedge reg_clk);
      if (csr_ack !== 1'b1)
        fail("no csr_ack for csr_req held across the register reset");
      else if (csr_rdata !== ID_VALUE)
        fail($sformatf("read held across the register reset gave 0x%08h", csr_rdata));
      csr_req = 0;
      for (int i = 0; i < 40; i++) begin
        @(negedge reg_clk);
        if (csr_ack === 1'b1 && i > 8)
          acks++;
      end
      if (acks != 0)
        fail("csr_ack rose again after csr_req fell");

      // Write in flight with csr_req held across the reset
      $display("reg_reset: round %0d, write in flight, csr_req held", round);
      @(negedge reg_clk);
      csr_write = 1;
      csr_addr = ADDR_LATE_PACKETS;
      csr_wdata = 32'h100 + round;
      csr_req = 1;
      wait_reg_cycles(2 + round);
      assert_reg_reset();
      wait_reg_cycles(2);
      release_reg_reset();
      for (int i = 0; i < 200 && csr_ack !== 1'b1; i++)
        @(negedge reg_clk);
      if (csr_ack !== 1'b1)
        fail("no csr_ack for a write held across the register reset");
      csr_req = 0;
      while (csr_ack !== 1'b0)
        @(negedge reg_clk);
      model.write_register(ADDR_LATE_PACKETS, 32'h100 + round);
      csr_expect(ADDR_LATE_PACKETS, 32'h100 + round, "write held across the register reset");

      // Write in flight, dropped during the reset
      // The port took the write before the reset, so it is performed although it is never acknowledged.
      $display("reg_reset: round %0d, write in flight, csr_req dropped", round);
      csr_read(ADDR_DUPLICATES, old);
      @(negedge reg_clk);
      csr_write = 1;
      csr_addr = ADDR_DUPLICATES;
      csr_wdata = 32'hABC0 + round;
      csr_req = 1;
      wait_reg_cycles(1 + 2 * round);
      assert_reg_reset();
      csr_req = 0;
      wait_reg_cycles(3);
      release_reg_reset();
      wait_reg_cycles(20);
      csr_read(ADDR_DUPLICATES, data);
      if (data !== 32'hABC0 + round)
        fail($sformatf("DUPLICATES read 0x%08h after an interrupted write of 0x%08h over 0x%08h", data,
                       32'hABC0 + round, old));
      model.write_register(ADDR_DUPLICATES, 32'hABC0 + round);

      // Acknowledged read with csr_req still high: a new access after the reset
      $display("reg_reset: round %0d, csr_ack high, csr_req held", round);
      @(negedge reg_clk);
      csr_write = 0;
      csr_addr = ADDR_LATE_FRAGMENTS;
      csr_req = 1;
      while (csr_ack !== 1'b1)
        @(negedge reg_clk);
      assert_reg_reset();
      wait_reg_cycles(2);
      release_reg_reset();
      for (int i = 0; i < 200 && csr_ack !== 1'b1; i++)
        @(negedge reg_clk);
      if (csr_ack !== 1'b1)
        fail("no csr_ack for the access repeated after the register reset");
      else if (csr_rdata !== 32'h1234)
        fail($sformatf("repeated read gave 0x%08h, expected 0x1234", csr_rdata));
      csr_req = 0;
      while (csr_ack !== 1'b0)
        @(negedge reg_clk);
      wait_cycles(200);
    end

    // Short resets at every edge of an access
    $display("reg_reset: short resets across one access");
    for (int at = 1; at <= 8; at++)
      reg_reset_across_read(at, at % 2 ? ADDR_ID : ADDR_LATE_FRAGMENTS, at % 2 ? ID_VALUE : 32'h1234);
    for (int at = 1; at <= 5; at++)
      reg_reset_across_write(at, 32'h200 + at);

    traffic_mode = TRAFFIC_NONE;
    out_ready_mode = READY_HIGH;
    wait_idle(40);
    if (packets_outstanding != 0)
      fail($sformatf("reg_reset: %0d packets never left", packets_outstanding));
    check_registers("reg_reset");
  endtask

  // Sequencer
  initial begin
    test_name = "workload";
    pressure = "normal";
    seed = 1;
    core_period = 1.25;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("pressure=%s", pressure));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));

    model = new();
    error_count = 0;
    cycle = 0;
    edge_count = 0;
    judge_core = 0;
    judge_reg = 0;
    core_seeded = 0;
    max_cycles = 60000;
    traffic_mode = TRAFFIC_NONE;
    valid_gap_percent = 0;
    create_percent = 0;
    max_outstanding = 0;
    lane_mask = 0;
    port_mask = 16'hFFFF;
    single_group = 0;
    out_ready_mode = READY_HIGH;
    out_ready_percent = 100;
    heavy_low_left = 0;
    heavy_high_left = 0;
    check_ingress_closed = 0;
    fragments_taken = 0;
    packets_left = 0;
    port_idle_cycles = 0;
    port_blocked_cycles = 0;
    for (int p = 0; p < PORTS; p++)
      port_fragments[p] = 0;
    last_progress = 0;
    measure_latency = 0;
    reg_edge = 0;
    reg_low_seen = 0;
    reg_reset_left = 0;
    port_ack = 0;
    port_taken = -100;
    port_discard = 0;
    port_window = 0;
    port_closing = 0;
    port_judged = core_period > 1.2375 && core_period < 1.2625;
    port_fast = core_period <= 1.2375;
    if (port_fast)
      $display("register port: the reset rule is judged as a bound at a core_clk period of %.3f ns", core_period);
    else if (!port_judged)
      $display("register port: the reset rule is not judged at a core_clk period of %.3f ns", core_period);
    port_judged |= port_fast;
    waiting_init = 0;
    release_edge = 0;
    init_edges = 0;
    init_seen = 0;
    first_take_count = 0;
    count_first_takes = 0;
    for (int i = 0; i < 3; i++)
      outcome_count[i] = 0;
    for (int h = 0; h < 512; h++)
      handle_reserved[h] = 0;
    for (int g = 0; g < 128; g++)
      group_reserved[g] = 0;
    reset_sender();

    core_rst_n = 0;
    reg_rst_n = 0;
    for (int p = 0; p < PORTS; p++) begin
      in_valid[p] = 0;
      in_desc[p] = 0;
    end
    out_ready = 0;
    csr_req = 0;
    csr_write = 0;
    csr_addr = 0;
    csr_wdata = 0;
    scan_en = 0;
    scan_in = 0;

    case (test_name)
      "latency": max_cycles = 20000;
      "random": max_cycles = 60000;
      "slots": max_cycles = 40000;
      "errors": max_cycles = 60000;
      default: max_cycles = 40000;
    endcase
    $display("test %s, seed %0d, core_clk period %.3f ns", test_name, seed, core_period);

    // Reset both domains, and judge outputs once reset has acted
    wait_cycles(4);
    judge_core = 1;
    judge_reg = 1;
    last_progress = cycle;
    wait_cycles(16);
    @(posedge reg_clk);
    #1.9;
    reg_rst_n = 1;
    release_core_reset();
    wait_init();
    wait_cycles(2);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "slots": test_slots();
      "held": test_held();
      "ports": test_ports();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
