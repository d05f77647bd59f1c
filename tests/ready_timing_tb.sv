// Ingress opening timing testbench
`timescale 1ns/1ps
module ready_timing_tb;

  localparam int REG_PERIOD_PS = 5000;
  localparam int CLEARING_EDGES = 132;
  localparam int WRITE_EDGE = 4;
  localparam int READY_EDGE = 6;
  localparam int ACK_EDGE = 4;
  localparam int TIMEOUT_EDGES = 400;

  real         period_ns;
  int          cycles_per_pair;
  int          threshold;
  int          errors = 0;
  int          trials = 0;

  bit          core_clk = 1'b0;
  bit          reg_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          reg_rst_n = 1'b0;
  reg  [15:0]  in_valid = 16'd0;
  reg  [71:0]  in_desc [0:15];
  wire [15:0]  in_ready;
  wire         out_valid;
  wire [319:0] out_desc;
  reg          out_ready = 1'b1;
  reg          csr_req = 1'b0;
  reg          csr_write = 1'b0;
  reg  [11:0]  csr_addr = 12'd0;
  reg  [31:0]  csr_wdata = 32'd0;
  wire         csr_ack;
  wire [31:0]  csr_rdata;
  wire [7:0]   scan_out;

  // Hold the edge counts and one trial's measurements
  int          core_edge = 0;
  int          reg_edge = 0;
  realtime     core_rise_time = 0;
  realtime     reg_rise_time = 0;
  bit          measuring = 1'b0;
  int          write_edge;
  int          ready_edge;
  int          fragment_edge;
  int          ack_edge;
  realtime     ready_time;
  realtime     ack_time;

  // Hold the order boundary of each phase
  int          last_ack_first [0:1] = '{-1, -1};
  int          first_ready_first [0:1] = '{-1, -1};

  initial begin
    for (int port = 0; port < 16; port++) begin
      in_desc[port] = 72'd0;
    end
  end

  // Take the core_clk period
  // The edges of both clocks are placed from time zero on a picosecond grid, with core_clk at the ratio that the
  // period gives to reg_clk, so that 1.111 ns keeps 4.5 cycles per reg_clk cycle with no drift over the run.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    cycles_per_pair = $rtoi(10.0 / period_ns + 0.5);
  end

  // Run core_clk on the grid
  initial begin
    int now_ps;
    int at_ps;
    now_ps = 0;
    #0;
    for (int half = 2; ; half++) begin
      at_ps = (half * 2 * REG_PERIOD_PS + cycles_per_pair) / (2 * cycles_per_pair);
      #((at_ps - now_ps) * 0.001);
      now_ps = at_ps;
      core_clk = ~core_clk;
    end
  end

  // Run reg_clk from 5 ns
  initial begin
    #(REG_PERIOD_PS * 0.001);
    forever begin
      reg_clk = ~reg_clk;
      #(REG_PERIOD_PS * 0.0005);
    end
  end

  alkaid_rob dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .in0_valid  (in_valid[0]),  .in0_desc  (in_desc[0]),  .in0_ready  (in_ready[0]),
    .in1_valid  (in_valid[1]),  .in1_desc  (in_desc[1]),  .in1_ready  (in_ready[1]),
    .in2_valid  (in_valid[2]),  .in2_desc  (in_desc[2]),  .in2_ready  (in_ready[2]),
    .in3_valid  (in_valid[3]),  .in3_desc  (in_desc[3]),  .in3_ready  (in_ready[3]),
    .in4_valid  (in_valid[4]),  .in4_desc  (in_desc[4]),  .in4_ready  (in_ready[4]),
    .in5_valid  (in_valid[5]),  .in5_desc  (in_desc[5]),  .in5_ready  (in_ready[5]),
    .in6_valid  (in_valid[6]),  .in6_desc  (in_desc[6]),  .in6_ready  (in_ready[6]),
    .in7_valid  (in_valid[7]),  .in7_desc  (in_desc[7]),  .in7_ready  (in_ready[7]),
    .in8_valid  (in_valid[8]),  .in8_desc  (in_desc[8]),  .in8_ready  (in_ready[8]),
    .in9_valid  (in_valid[9]),  .in9_desc  (in_desc[9]),  .in9_ready  (in_ready[9]),
    .in10_valid (in_valid[10]), .in10_desc (in_desc[10]), .in10_ready (in_ready[10]),
    .in11_valid (in_valid[11]), .in11_desc (in_desc[11]), .in11_ready (in_ready[11]),
    .in12_valid (in_valid[12]), .in12_desc (in_desc[12]), .in12_ready (in_ready[12]),
    .in13_valid (in_valid[13]), .in13_desc (in_desc[13]), .in13_ready (in_ready[13]),
    .in14_valid (in_valid[14]), .in14_desc (in_desc[14]), .in14_ready (in_ready[14]),
    .in15_valid (in_valid[15]), .in15_desc (in_desc[15]), .in15_ready (in_ready[15]),
    .out_valid  (out_valid),
    .out_desc   (out_desc),
    .out_ready  (out_ready),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  function automatic void fail(string message);
    errors++;
    $error("READY TIMING ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Count edges and note transfers
  always @(posedge core_clk) begin
    core_edge++;
    core_rise_time = $realtime;
    if (measuring && fragment_edge < 0 && in_valid[0] === 1'b1 && in_ready[0] === 1'b1) begin
      fragment_edge = core_edge;
    end
  end

  always @(posedge reg_clk) begin
    reg_edge++;
    reg_rise_time = $realtime;
  end

  // Watch the core side between edges
  // The write is seen in CONTROL.ingress_enable itself, because no port shows the core_clk edge that performs it.
  always @(negedge core_clk) begin
    if (measuring) begin
      if (write_edge < 0 && dut.u_csr.ingress_enable === 1'b1) begin
        write_edge = core_edge;
      end
      if (ready_edge < 0 && in_ready !== 16'd0) begin
        ready_edge = core_edge;
        ready_time = core_rise_time;
        if (in_ready !== 16'hffff) fail($sformatf("in_ready is %b at the first edge that raises it", in_ready));
      end
      if (fragment_edge >= 0) begin
        in_valid[0] = 1'b0;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (measuring && ack_edge < 0 && csr_ack === 1'b1) begin
      ack_edge = reg_edge;
      ack_time = reg_rise_time;
    end
  end

  // Run one CONTROL write
  // The request is made so that it is taken clearing_edges core_clk edges after core_rst_n rises, at a reg_clk
  // edge that coincides with a core_clk edge or falls halfway between two.
  task automatic run_trial(int clearing_edges, bit between);
    int take_reg;
    int take_core;
    int release_core;
    int expected_ready;
    int position;
    realtime offset;
    bit ready_first;
    string phase_name;

    phase_name = between ? "halfway" : "aligned";

    // Pick the reg_clk edge that takes the request
    take_reg = reg_edge + 4 + ((clearing_edges + 12) * 2) / cycles_per_pair;
    while ((((take_reg * cycles_per_pair) % 2) == 1) != between) take_reg++;
    take_core = (take_reg * cycles_per_pair) / 2;
    release_core = take_core - clearing_edges;

    // Reset the core
    @(posedge core_clk);
    #(period_ns * 0.37);
    core_rst_n = 1'b0;
    in_valid[0] = 1'b0;

    // Start measuring once the reset has cleared CONTROL
    repeat (2) @(posedge core_clk);
    write_edge = -1;
    ready_edge = -1;
    fragment_edge = -1;
    ack_edge = -1;
    measuring = 1'b1;

    // Release it between two core_clk edges
    @(negedge core_clk);
    while (core_edge < release_core) @(negedge core_clk);
    if (core_edge != release_core) begin
      fail($sformatf("core reset released after edge %0d, not %0d", core_edge, release_core));
    end
    core_rst_n = 1'b1;
    in_desc[0] = {18'd0, 7'd3, 16'd64, 18'h0a5, 1'b1, 3'd0, 9'd4};
    in_valid[0] = 1'b1;

    // Request the write before the chosen edge
    @(negedge reg_clk);
    while (reg_edge < take_reg - 1) @(negedge reg_clk);
    csr_write = 1'b1;
    csr_addr = 12'h004;
    csr_wdata = 32'd1;
    csr_req = 1'b1;

    // Note the edges that take it
    @(posedge reg_clk);
    #0.001;
    offset = $realtime - 0.001 - core_rise_time;
    if (reg_edge != take_reg || core_edge != take_core) begin
      fail($sformatf("request taken at reg_clk edge %0d and core_clk edge %0d, planned %0d and %0d", reg_edge,
                     core_edge, take_reg, take_core));
    end
    if ((offset > 0.01) != between) begin
      fail($sformatf("reg_clk edge %0.3f ns after the last core_clk edge in the %s phase", offset, phase_name));
    end

    // Finish the handshake
    while (ack_edge < 0 && reg_edge < take_reg + 40) @(negedge reg_clk);
    csr_req = 1'b0;
    @(negedge reg_clk);
    while (csr_ack !== 1'b0 && reg_edge < take_reg + 80) @(negedge reg_clk);
    if (csr_ack !== 1'b0) fail("csr_ack stays high after csr_req fell");

    // Wait for the first fragment
    while (fragment_edge < 0 && core_edge < release_core + TIMEOUT_EDGES) @(negedge core_clk);
    measuring = 1'b0;
    trials++;

    // Report the edges after the taking edge
    position = take_core - release_core;
    $display("trial %0d, %s, taken %0d core_clk edges after core_rst_n rose", trials, phase_name, position);
    $display("  write at +%0d, in_ready from +%0d, first fragment at +%0d, csr_ack at reg_clk edge +%0d",
             write_edge - take_core, ready_edge - take_core, fragment_edge - take_core, ack_edge - take_reg);

    // Check the edges
    if (ack_edge < 0 || ready_edge < 0 || fragment_edge < 0 || write_edge < 0) begin
      fail($sformatf("trial %0d: an event never came (write %0d, ready %0d, fragment %0d, ack %0d)", trials,
                     write_edge, ready_edge, fragment_edge, ack_edge));
      return;
    end
    expected_ready = take_core + READY_EDGE;
    if (expected_ready < release_core + CLEARING_EDGES) expected_ready = release_core + CLEARING_EDGES;
    if (write_edge != take_core + WRITE_EDGE) begin
      fail($sformatf("trial %0d: write performed at core_clk edge +%0d, expected +%0d", trials, write_edge - take_core,
                     WRITE_EDGE));
    end
    if (ready_edge != expected_ready) begin
      fail($sformatf("trial %0d: in_ready high from core_clk edge +%0d, expected +%0d", trials, ready_edge - take_core,
                     expected_ready - take_core));
    end
    if (fragment_edge != ready_edge + 1) begin
      fail($sformatf("trial %0d: first fragment at core_clk edge +%0d, expected +%0d", trials,
                     fragment_edge - take_core, ready_edge + 1 - take_core));
    end
    if (ack_edge != take_reg + ACK_EDGE) begin
      fail($sformatf("trial %0d: csr_ack at reg_clk edge +%0d, expected +%0d", trials, ack_edge - take_reg, ACK_EDGE));
    end

    // Check the order of in_ready and csr_ack
    ready_first = ready_time <= ack_time;
    if (ready_first != (position >= threshold)) begin
      fail($sformatf("trial %0d: in_ready at %0.3f ns and csr_ack at %0.3f ns, but the threshold is %0d edges", trials,
                     ready_time, ack_time, threshold));
    end
    $display("  in_ready %s csr_ack (%0.3f ns against %0.3f ns)", ready_first ? "no later than" : "after", ready_time,
             ack_time);
    if (!ready_first && position > last_ack_first[between]) last_ack_first[between] = position;
    if (ready_first && (first_ready_first[between] < 0 || position < first_ready_first[between])) begin
      first_ready_first[between] = position;
    end
  endtask

  initial begin
    int positions [];
    positions = '{20, 100, 113, 114, 115, 116, 117, 125, 126, 127, 150};

    // Check the clock ratio
    #0;
    if (cycles_per_pair < 2 || (10.0 / period_ns - cycles_per_pair) > 0.01 ||
        (cycles_per_pair - 10.0 / period_ns) > 0.01) begin
      fail($sformatf("a core_clk period of %0.4f ns does not put a whole number of cycles into two reg_clk cycles",
                     period_ns));
      $display("READY TIMING FAIL");
      $finish;
    end
    case (cycles_per_pair)
      8: threshold = 116;
      9: threshold = 114;
      default: begin
        fail($sformatf("no documented threshold for %0d core_clk cycles per two reg_clk cycles", cycles_per_pair));
        $display("READY TIMING FAIL");
        $finish;
      end
    endcase
    $display("core_clk %0.4f ns, %0.1f cycles per reg_clk cycle, threshold %0d edges", 10.0 / cycles_per_pair,
             cycles_per_pair / 2.0, threshold);

    // Release the register-port reset
    repeat (3) @(posedge reg_clk);
    #1.3 reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);

    // Write CONTROL in each phase
    for (int between = 0; between < 2; between++) begin
      if (between && cycles_per_pair % 2 == 0) begin
        $display("halfway phase skipped, every reg_clk edge falls on a core_clk edge at this ratio");
        continue;
      end
      foreach (positions[i]) run_trial(positions[i], between);
    end

    // Report the order boundary
    for (int between = 0; between < 2; between++) begin
      if (first_ready_first[between] >= 0) begin
        $display("%s phase: csr_ack first up to %0d edges, in_ready no later from %0d edges",
                 between ? "halfway" : "aligned", last_ack_first[between], first_ready_first[between]);
      end
    end

    // Report the verdict
    if (errors == 0) begin
      $display("READY TIMING PASS: %0d trials", trials);
    end else begin
      $display("READY TIMING FAIL: %0d errors in %0d trials", errors, trials);
    end
    $finish;
  end

endmodule
