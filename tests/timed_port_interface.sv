// Timed port interface
`timescale 1ps/1ps
module timed_port_interface #(
  parameter string NAME = "port",
  parameter int    IN_WIDTH = 1,
  parameter int    OUT_WIDTH = 1,
  parameter bit    QUALIFIED = 0
) (
  input  wire                 netlist_clock,
  input  wire                 held,
  input  wire [IN_WIDTH-1:0]  bench_in,
  output logic [IN_WIDTH-1:0] netlist_in,
  input  wire [OUT_WIDTH-1:0] netlist_out,
  output logic [OUT_WIDTH-1:0] bench_out
);

  // Budgets, set by the wrapper at the start, in ps
  // latency: the clock's arrival at the constraints' reference register.
  // bench_offset: from a netlist clock edge to the next edge at which the bench drives and samples.
  // show_at: from a netlist clock edge to the bench's own edge of that cycle, where the bench is shown the
  // outputs, or -1 to show them when they are sampled.
  longint latency;
  longint period;
  longint input_min;
  longint input_max;
  longint output_min;
  longint output_max;
  longint bench_offset;
  longint show_at;
  bit     ready;
  bit     armed;

  longint input_settle;
  longint output_sample;
  longint hold_end;
  logic [OUT_WIDTH-1:0] sampled;
  bit     watching;
  longint edges;
  longint misses;

  initial begin
    netlist_in = '0;
    bench_out = 'x;
    watching = 0;
  end

  // Pass the values straight through until the first netlist edge
  always @(bench_in)
    if (!armed)
      netlist_in = bench_in;

  always @(netlist_out)
    if (!armed)
      bench_out = netlist_out;

  // Work out the driving and sampling times
  // An input is unknown from the minimum to the maximum input delay after each edge, and takes the bench's value
  // then. Where the bench drives later than the maximum delay, the value comes one ps after the bench drives it.
  // An output is sampled at the maximum output delay before the next edge, or one ps before the bench reads it
  // where that comes first, and must then hold until the minimum output delay before the next edge.
  function automatic void arm();
    input_settle = latency + input_max;
    if (input_settle < bench_offset + 1)
      input_settle = bench_offset + 1;
    output_sample = period + latency - output_max;
    if (output_sample > bench_offset - 1)
      output_sample = bench_offset - 1;
    if (show_at >= 0 && output_sample > show_at)
      output_sample = show_at;
    $display("timed ports: %s: inputs unknown from %0d to %0d ps after each edge, outputs sampled %0d ps after it and held to %0d ps",
             NAME, latency + input_min, input_settle, output_sample, period + latency - output_min);
    $display("timed ports: %s: effective budgets: input delay %0d to %0d ps, output delay %0d to %0d ps",
             NAME, input_min, input_settle - latency, output_min, period + latency - output_sample);
    if (show_at >= 0)
      $display("timed ports: %s: outputs shown to the bench %0d ps after each edge, at the bench's own edge", NAME, show_at);
  endfunction

  // Drive the inputs and sample the outputs at every edge
  always @(posedge netlist_clock) begin
    if (ready && !armed) begin
      arm();
      armed = 1;
    end
    if (armed) begin
      edges++;
      fork
        begin
          #(latency + input_min);
          netlist_in = 'x;
          #(input_settle - latency - input_min);
          netlist_in = bench_in;
        end
        begin
          #(output_sample);
          sampled = netlist_out;
          bench_out = netlist_out;
          watching = 1;
          #(period + latency - output_min - output_sample);
          watching = 0;
        end
      join_none
    end
  end

  // Check that each sampled output holds until the external register has taken it
  // Outputs that fall with a reset are checked by the wrapper while the reset is low. With QUALIFIED the top
  // output qualifies the others, which must hold only while it was sampled high.
  wire [OUT_WIDTH-1:0] checked = QUALIFIED && sampled[OUT_WIDTH-1] !== 1'b1 ? {1'b1, {(OUT_WIDTH - 1){1'b0}}} : '1;

  always @(netlist_out)
    if (watching && !held && (netlist_out & checked) !== (sampled & checked)) begin
      misses++;
      if (misses <= 10)
        $display("TIMED PORTS ERROR: %s: an output changed at %0d ps, inside the hold window of the edge before it",
                 NAME, $time);
    end

endmodule
