// Timed wrapper of the routed netlist
// The bench instantiates alkaid_rob, so this wrapper takes that name and the routed netlist is read under
// the name alkaid_rob_routed.
`timescale 1ps/1ps
module alkaid_rob (
  input  wire         core_clk,
  input  wire         reg_clk,
  input  wire         core_rst_n,
  input  wire         reg_rst_n,
  input  wire         in0_valid,
  input  wire [71:0]  in0_desc,
  output wire         in0_ready,
  input  wire         in1_valid,
  input  wire [71:0]  in1_desc,
  output wire         in1_ready,
  input  wire         in2_valid,
  input  wire [71:0]  in2_desc,
  output wire         in2_ready,
  input  wire         in3_valid,
  input  wire [71:0]  in3_desc,
  output wire         in3_ready,
  input  wire         in4_valid,
  input  wire [71:0]  in4_desc,
  output wire         in4_ready,
  input  wire         in5_valid,
  input  wire [71:0]  in5_desc,
  output wire         in5_ready,
  input  wire         in6_valid,
  input  wire [71:0]  in6_desc,
  output wire         in6_ready,
  input  wire         in7_valid,
  input  wire [71:0]  in7_desc,
  output wire         in7_ready,
  input  wire         in8_valid,
  input  wire [71:0]  in8_desc,
  output wire         in8_ready,
  input  wire         in9_valid,
  input  wire [71:0]  in9_desc,
  output wire         in9_ready,
  input  wire         in10_valid,
  input  wire [71:0]  in10_desc,
  output wire         in10_ready,
  input  wire         in11_valid,
  input  wire [71:0]  in11_desc,
  output wire         in11_ready,
  input  wire         in12_valid,
  input  wire [71:0]  in12_desc,
  output wire         in12_ready,
  input  wire         in13_valid,
  input  wire [71:0]  in13_desc,
  output wire         in13_ready,
  input  wire         in14_valid,
  input  wire [71:0]  in14_desc,
  output wire         in14_ready,
  input  wire         in15_valid,
  input  wire [71:0]  in15_desc,
  output wire         in15_ready,
  output wire         out_valid,
  output wire [319:0] out_desc,
  input  wire         out_ready,
  input  wire         csr_req,
  input  wire         csr_write,
  input  wire [11:0]  csr_addr,
  input  wire [31:0]  csr_wdata,
  output wire         csr_ack,
  output wire [31:0]  csr_rdata,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // Clocks of the netlist
  // Each clock reaches the netlist a whole number of its periods after the bench's, less the core_clk latency
  // and a lead of 100 ps, so that every netlist edge comes that far ahead of a bench edge of its clock and the
  // relative phase of the two clocks is the bench's. The register port's outputs are shown to the bench at its
  // own reg_clk edge, as they would change with no delays, because the bench times csr_ack to the ps, and the
  // lead leaves the netlist's csr_ack that time to settle. The first netlist edges come after 4 ns, once
  // scan_en and the resets have settled from the unknown start.
  localparam longint LEAD = 100;
  localparam longint REG_PERIOD = 5000;
  logic   netlist_core_clk = 1'b0;
  logic   netlist_reg_clk = 1'b0;
  longint core_latency;
  longint reg_latency;
  longint core_half;
  longint core_delay;
  longint reg_delay;
  longint ahead;
  real    period_ns;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("core_latency_ps=%d", core_latency) || !$value$plusargs("reg_latency_ps=%d", reg_latency)) begin
      $display("TIMED PORTS ERROR: no +core_latency_ps=N or +reg_latency_ps=N");
      $finish;
    end
    core_half = $rtoi(period_ns * 500.0 + 0.5);
    ahead = core_latency + LEAD;
    core_delay = 2 * core_half - ahead;
    while (core_delay < 4000)
      core_delay += 2 * core_half;
    reg_delay = REG_PERIOD - ahead;
    while (reg_delay < 4000)
      reg_delay += REG_PERIOD;
    $display("timed ports: core_clk period %0d ps, clock latency %0d ps (core_clk) and %0d ps (reg_clk), netlist clocks %0d and %0d ps behind the bench's and %0d ps ahead of its next edge",
             2 * core_half, core_latency, reg_latency, core_delay, reg_delay, ahead);
  end

  always @(core_clk)
    netlist_core_clk <= #(core_delay) core_clk;

  always @(reg_clk)
    netlist_reg_clk <= #(reg_delay) reg_clk;

  // Resets seen by the bench
  bit     reset_view = 1;
  wire    core_in_reset = core_rst_n !== 1'b1;
  wire    register_in_reset = core_rst_n !== 1'b1 || reg_rst_n !== 1'b1;
  wire    core_held = reset_view && core_in_reset;
  wire    register_held = reset_view && register_in_reset;

  // Ingress ports, core_clk
  wire [1167:0] ingress_netlist_in;
  wire [15:0]   ingress_netlist_out;
  wire [15:0]   ingress_bench_out;

  timed_port_interface #(.NAME("ingress"), .IN_WIDTH(1168), .OUT_WIDTH(16)) u_ingress (
    .netlist_clock (netlist_core_clk),
    .held          (core_in_reset),
    .bench_in      ({in15_valid, in15_desc, in14_valid, in14_desc, in13_valid, in13_desc, in12_valid, in12_desc, in11_valid, in11_desc, in10_valid, in10_desc, in9_valid, in9_desc, in8_valid, in8_desc, in7_valid, in7_desc, in6_valid, in6_desc, in5_valid, in5_desc, in4_valid, in4_desc, in3_valid, in3_desc, in2_valid, in2_desc, in1_valid, in1_desc, in0_valid, in0_desc}),
    .netlist_in    (ingress_netlist_in),
    .netlist_out   (ingress_netlist_out),
    .bench_out     (ingress_bench_out)
  );

  assign {in15_ready, in14_ready, in13_ready, in12_ready, in11_ready, in10_ready, in9_ready, in8_ready, in7_ready, in6_ready, in5_ready, in4_ready, in3_ready, in2_ready, in1_ready, in0_ready} = core_held ? 16'd0 : ingress_bench_out;

  // Output port, core_clk
  wire        output_netlist_ready;
  wire        output_netlist_valid;
  wire [319:0] output_netlist_desc;
  wire        output_bench_valid;

  timed_port_interface #(.NAME("output"), .IN_WIDTH(1), .OUT_WIDTH(321)) u_output (
    .netlist_clock (netlist_core_clk),
    .held          (core_in_reset),
    .bench_in      (out_ready),
    .netlist_in    (output_netlist_ready),
    .netlist_out   ({output_netlist_valid, output_netlist_desc}),
    .bench_out     ({output_bench_valid, out_desc})
  );

  assign out_valid = core_held ? 1'b0 : output_bench_valid;

  // Register port, reg_clk
  wire        register_netlist_req;
  wire        register_netlist_write;
  wire [11:0] register_netlist_addr;
  wire [31:0] register_netlist_wdata;
  wire        register_netlist_ack;
  wire [31:0] register_netlist_rdata;
  wire        register_bench_ack;

  // csr_rdata is valid only while csr_ack is high, so it must hold only then.
  timed_port_interface #(.NAME("register"), .IN_WIDTH(46), .OUT_WIDTH(33), .QUALIFIED(1)) u_register (
    .netlist_clock (netlist_reg_clk),
    .held          (register_in_reset),
    .bench_in      ({csr_req, csr_write, csr_addr, csr_wdata}),
    .netlist_in    ({register_netlist_req, register_netlist_write, register_netlist_addr, register_netlist_wdata}),
    .netlist_out   ({register_netlist_ack, register_netlist_rdata}),
    .bench_out     ({register_bench_ack, csr_rdata})
  );

  assign csr_ack = register_held ? 1'b0 : register_bench_ack;

  // Outputs that a reset holds low
  // The bench checks them 5% of a core_clk period after core_rst_n falls and 0.2 ns after reg_rst_n falls, as
  // with no delays. The netlist takes longer, so while a reset is low the bench is shown them low, and the
  // wrapper checks the netlist's own outputs: low within the interface's bound after the reset falls, and low
  // until it rises. +reset_view=0 shows the bench the netlist's outputs instead.
  localparam longint RESET_BOUND = 1000;
  wire    core_held_outputs_low = ingress_netlist_out === 16'd0 && output_netlist_valid === 1'b0;
  wire    register_held_outputs_low = register_netlist_ack === 1'b0;
  longint core_fall = -1;
  longint register_fall = -1;
  longint core_worst = 0;
  longint register_worst = 0;
  longint reset_misses = 0;

  initial begin
    int view;
    if ($value$plusargs("reset_view=%d", view))
      reset_view = view != 0;
  end

  always @(posedge core_in_reset) begin
    core_fall = $time;
    #(RESET_BOUND);
    if (core_in_reset && !core_held_outputs_low) begin
      reset_misses++;
      $display("TIMED PORTS ERROR: in_ready or out_valid not low %0d ps after core_rst_n fell at %0d ps", RESET_BOUND, core_fall);
    end
  end

  always @(posedge register_in_reset) begin
    register_fall = $time;
    #(RESET_BOUND);
    if (register_in_reset && !register_held_outputs_low) begin
      reset_misses++;
      $display("TIMED PORTS ERROR: csr_ack not low %0d ps after a reset fell at %0d ps", RESET_BOUND, register_fall);
    end
  end

  // Measure the fall and watch the outputs while the reset stays low
  always @(ingress_netlist_out or output_netlist_valid) begin
    if (core_in_reset && core_held_outputs_low && $time - core_fall > core_worst && $time - core_fall <= RESET_BOUND)
      core_worst = $time - core_fall;
    if (core_in_reset && !core_held_outputs_low && $time - core_fall > RESET_BOUND) begin
      reset_misses++;
      $display("TIMED PORTS ERROR: in_ready or out_valid left low at %0d ps while core_rst_n is low", $time);
    end
  end

  always @(register_netlist_ack) begin
    if (register_in_reset && register_held_outputs_low && $time - register_fall > register_worst && $time - register_fall <= RESET_BOUND)
      register_worst = $time - register_fall;
    if (register_in_reset && !register_held_outputs_low && $time - register_fall > RESET_BOUND) begin
      reset_misses++;
      $display("TIMED PORTS ERROR: csr_ack left low at %0d ps while a reset is low", $time);
    end
  end

  // Budgets of the functional constraints
  // The bench drives and samples at the falling edge of each clock, which comes that many ps after a
  // netlist edge.
  initial begin
    #1;
    u_ingress.latency = core_latency;
    u_ingress.period = 2 * core_half;
    u_ingress.input_min = 0;
    u_ingress.input_max = 650;
    u_ingress.output_min = 0;
    u_ingress.output_max = 650;
    u_ingress.bench_offset = core_half + ahead;
    u_ingress.show_at = -1;
    u_output.latency = core_latency;
    u_output.period = 2 * core_half;
    u_output.input_min = 0;
    u_output.input_max = 450;
    u_output.output_min = 0;
    u_output.output_max = 450;
    u_output.bench_offset = core_half + ahead;
    u_output.show_at = -1;
    u_register.latency = reg_latency;
    u_register.period = REG_PERIOD;
    u_register.input_min = 0;
    u_register.input_max = 2000;
    u_register.output_min = 0;
    u_register.output_max = 2000;
    u_register.bench_offset = REG_PERIOD / 2 + ahead;
    u_register.show_at = ahead;
    u_ingress.ready = 1;
    u_output.ready = 1;
    u_register.ready = 1;
  end

  // Check that the bench's clocks keep the period that the netlist clocks were set from
  longint last_core_rise = -1;
  longint clock_misses = 0;
  always @(posedge core_clk) begin
    if (last_core_rise >= 0 && $time - last_core_rise != 2 * core_half) begin
      clock_misses++;
      $display("TIMED PORTS ERROR: the bench's core_clk period is %0d ps, not %0d ps", $time - last_core_rise, 2 * core_half);
    end
    last_core_rise = $time;
  end

  // Report the port checks at the end
  final begin
    $display("timed ports: reset view %s; in_ready and out_valid low at most %0d ps after core_rst_n fell, csr_ack at most %0d ps after a reset fell",
             reset_view ? "on" : "off", core_worst, register_worst);
    $display("timed ports: %0d edges on the ingress ports, %0d on the output port, %0d on the register port",
             u_ingress.edges, u_output.edges, u_register.edges);
    if (u_ingress.misses + u_output.misses + u_register.misses + reset_misses + clock_misses == 0)
      $display("TIMED PORTS PASS");
    else
      $display("TIMED PORTS FAIL: %0d outputs changed inside a hold window, %0d reset checks missed, %0d clock periods off",
               u_ingress.misses + u_output.misses + u_register.misses, reset_misses, clock_misses);
  end

  // Routed netlist
  // Resets and scan ports go straight through.
  alkaid_rob_routed u_netlist (
    .core_clk    (netlist_core_clk),
    .reg_clk     (netlist_reg_clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .in0_valid  (ingress_netlist_in[72]),
    .in0_desc   (ingress_netlist_in[71:0]),
    .in0_ready  (ingress_netlist_out[0]),
    .in1_valid  (ingress_netlist_in[145]),
    .in1_desc   (ingress_netlist_in[144:73]),
    .in1_ready  (ingress_netlist_out[1]),
    .in2_valid  (ingress_netlist_in[218]),
    .in2_desc   (ingress_netlist_in[217:146]),
    .in2_ready  (ingress_netlist_out[2]),
    .in3_valid  (ingress_netlist_in[291]),
    .in3_desc   (ingress_netlist_in[290:219]),
    .in3_ready  (ingress_netlist_out[3]),
    .in4_valid  (ingress_netlist_in[364]),
    .in4_desc   (ingress_netlist_in[363:292]),
    .in4_ready  (ingress_netlist_out[4]),
    .in5_valid  (ingress_netlist_in[437]),
    .in5_desc   (ingress_netlist_in[436:365]),
    .in5_ready  (ingress_netlist_out[5]),
    .in6_valid  (ingress_netlist_in[510]),
    .in6_desc   (ingress_netlist_in[509:438]),
    .in6_ready  (ingress_netlist_out[6]),
    .in7_valid  (ingress_netlist_in[583]),
    .in7_desc   (ingress_netlist_in[582:511]),
    .in7_ready  (ingress_netlist_out[7]),
    .in8_valid  (ingress_netlist_in[656]),
    .in8_desc   (ingress_netlist_in[655:584]),
    .in8_ready  (ingress_netlist_out[8]),
    .in9_valid  (ingress_netlist_in[729]),
    .in9_desc   (ingress_netlist_in[728:657]),
    .in9_ready  (ingress_netlist_out[9]),
    .in10_valid  (ingress_netlist_in[802]),
    .in10_desc   (ingress_netlist_in[801:730]),
    .in10_ready  (ingress_netlist_out[10]),
    .in11_valid  (ingress_netlist_in[875]),
    .in11_desc   (ingress_netlist_in[874:803]),
    .in11_ready  (ingress_netlist_out[11]),
    .in12_valid  (ingress_netlist_in[948]),
    .in12_desc   (ingress_netlist_in[947:876]),
    .in12_ready  (ingress_netlist_out[12]),
    .in13_valid  (ingress_netlist_in[1021]),
    .in13_desc   (ingress_netlist_in[1020:949]),
    .in13_ready  (ingress_netlist_out[13]),
    .in14_valid  (ingress_netlist_in[1094]),
    .in14_desc   (ingress_netlist_in[1093:1022]),
    .in14_ready  (ingress_netlist_out[14]),
    .in15_valid  (ingress_netlist_in[1167]),
    .in15_desc   (ingress_netlist_in[1166:1095]),
    .in15_ready  (ingress_netlist_out[15]),
    .out_valid   (output_netlist_valid),
    .out_desc    (output_netlist_desc),
    .out_ready   (output_netlist_ready),
    .csr_req     (register_netlist_req),
    .csr_write   (register_netlist_write),
    .csr_addr    (register_netlist_addr),
    .csr_wdata   (register_netlist_wdata),
    .csr_ack     (register_netlist_ack),
    .csr_rdata   (register_netlist_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
