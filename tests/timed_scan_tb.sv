// Timed scan shift testbench
`timescale 1ps/1ps
module timed_scan_tb;

  localparam longint PERIOD = 10000;
  localparam longint INPUT_MAX = 5000;
  localparam longint OUTPUT_MAX = 5000;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         resets_n = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  wire  [7:0]   scan_out;
  int           length [8];
  int           inverted [8];
  int           cycles;
  longint       core_latency;
  longint       reg_latency;
  bit           sent [8][$];
  int           checked [8];
  int           wrong [8];
  int           hold_misses;

  // Hold the functional inputs idle
  alkaid_rob_routed u_netlist (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (resets_n),
    .reg_rst_n  (resets_n),
    .in0_valid  (1'b0), .in0_desc  (72'd0), .in0_ready  (),
    .in1_valid  (1'b0), .in1_desc  (72'd0), .in1_ready  (),
    .in2_valid  (1'b0), .in2_desc  (72'd0), .in2_ready  (),
    .in3_valid  (1'b0), .in3_desc  (72'd0), .in3_ready  (),
    .in4_valid  (1'b0), .in4_desc  (72'd0), .in4_ready  (),
    .in5_valid  (1'b0), .in5_desc  (72'd0), .in5_ready  (),
    .in6_valid  (1'b0), .in6_desc  (72'd0), .in6_ready  (),
    .in7_valid  (1'b0), .in7_desc  (72'd0), .in7_ready  (),
    .in8_valid  (1'b0), .in8_desc  (72'd0), .in8_ready  (),
    .in9_valid  (1'b0), .in9_desc  (72'd0), .in9_ready  (),
    .in10_valid (1'b0), .in10_desc (72'd0), .in10_ready (),
    .in11_valid (1'b0), .in11_desc (72'd0), .in11_ready (),
    .in12_valid (1'b0), .in12_desc (72'd0), .in12_ready (),
    .in13_valid (1'b0), .in13_desc (72'd0), .in13_ready (),
    .in14_valid (1'b0), .in14_desc (72'd0), .in14_ready (),
    .in15_valid (1'b0), .in15_desc (72'd0), .in15_ready (),
    .out_valid  (),
    .out_desc   (),
    .out_ready  (1'b0),
    .csr_req    (1'b0),
    .csr_write  (1'b0),
    .csr_addr   (12'd0),
    .csr_wdata  (32'd0),
    .csr_ack    (),
    .csr_rdata  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Read the chains of the scan description and the clock latencies
  initial begin
    for (int chain = 0; chain < 8; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted_%0d=%%d", chain), inverted[chain])) begin
        $display("TIMED SCAN ERROR: no +length_%0d=N or +inverted_%0d=N", chain, chain);
        $finish;
      end
    end
    if (!$value$plusargs("core_latency_ps=%d", core_latency) || !$value$plusargs("reg_latency_ps=%d", reg_latency)) begin
      $display("TIMED SCAN ERROR: no +core_latency_ps=N or +reg_latency_ps=N");
      $finish;
    end
    cycles = 0;
    for (int chain = 0; chain < 8; chain++)
      if (length[chain] + 256 > cycles)
        cycles = length[chain] + 256;
  end

  // Both clocks at 100 MHz, in phase, from 10 ns on
  // The resets are low for the first five edges, so that the synchronizers start known.
  initial begin
    #(PERIOD);
    repeat (2 * cycles + 12) begin
      #(PERIOD / 2);
      core_clk = ~core_clk;
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    #(6 * PERIOD);
    resets_n = 1'b1;
  end

  // Drive scan_in
  // Each bit is unknown from the clock latency after an edge to the maximum input delay after it, and then takes
  // the bit for the next edge. Chain 7 starts on core_clk flip-flops, like the others.
  initial begin
    bit [31:0] pattern [8];
    for (int chain = 0; chain < 8; chain++)
      pattern[chain] = 32'h9e3779b9 * (chain + 1);
    $display("TIMED SCAN start: %0d shift cycles of %0d ps, scan_en high", cycles, PERIOD);
    @(posedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(core_latency);
      scan_in = 'x;
      #(INPUT_MAX);
      for (int chain = 0; chain < 8; chain++) begin
        scan_in[chain] = pattern[chain][0];
        sent[chain].push_back(pattern[chain][0]);
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
      end
      @(posedge core_clk);
    end
  end

  // Sample scan_out at the maximum output delay before each edge, and check it holds to that edge's latency
  // Chain 7 ends on reg_clk flip-flops, so its output takes the reg_clk latency, the others the core_clk one.
  // After edge k, counted from the first bit taken, the last cell of a chain of n holds bit k - n + 1.
  logic [7:0] held_value;
  bit   [7:0] watching;

  always @(scan_out)
    for (int chain = 0; chain < 8; chain++)
      if (watching[chain] && scan_out[chain] !== held_value[chain]) begin
        hold_misses++;
        if (hold_misses <= 3)
          $display("TIMED SCAN ERROR: chain %0d: scan_out changed at %0d ps, inside the hold window of the edge before it",
                   chain, $time);
      end

  initial begin
    int edge_number;
    int least;
    edge_number = -1;
    @(posedge core_clk);
    forever begin
      @(posedge core_clk);
      edge_number++;
      for (int chain = 0; chain < 8; chain++) begin
        automatic int     lane = chain;
        automatic int     taken = edge_number;
        automatic int     bit_number = edge_number - length[chain] + 1;
        automatic longint latency = chain == 7 ? reg_latency : core_latency;
        fork
          begin
            #(PERIOD - OUTPUT_MAX + latency);
            if (bit_number >= 0 && bit_number < sent[lane].size()) begin
              checked[lane]++;
              if (scan_out[lane] !== (sent[lane][bit_number] ^ inverted[lane][0])) begin
                wrong[lane]++;
                if (wrong[lane] <= 3)
                  $display("TIMED SCAN ERROR: chain %0d: edge %0d: scan_out is %b, bit %0d sent was %b", lane, taken,
                           scan_out[lane], bit_number, sent[lane][bit_number]);
              end
            end
            held_value[lane] = scan_out[lane];
            watching[lane] = bit_number >= 0;
            #(OUTPUT_MAX);
            watching[lane] = 0;
          end
        join_none
      end
      if (edge_number == cycles) begin
        #(PERIOD);
        least = checked[0];
        for (int chain = 0; chain < 8; chain++) begin
          $display("TIMED SCAN chain %0d: length %0d%s, %0d bits checked, %0d wrong: %s", chain, length[chain],
                   inverted[chain] ? ", inverted" : "", checked[chain], wrong[chain],
                   checked[chain] >= 256 && wrong[chain] == 0 ? "pass" : "FAIL");
          if (checked[chain] < least)
            least = checked[chain];
        end
        if (hold_misses == 0 && wrong.sum() == 0 && least >= 256)
          $display("TIMED SCAN PASS");
        else
          $display("TIMED SCAN FAIL: %0d outputs changed inside a hold window", hold_misses);
        $finish;
      end
    end
  end

endmodule
