# Alkaid-ROB compact outline, the specification's limits
# Revision 3 of the 800 MHz engine, laid out again in a smaller outline for the chip's four egress pipes.
# Clocks, port budgets, power and routing limits are those of the 800 MHz block.
kind = "block"
kit = "asap7"

# twice the planned 50,000 cells, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
# bound on every crossing and asynchronous input: one core_clk period
max_delay_ns = 1.25

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# ingress ports, west and south: the core fabric is far away
[[timing.port]]
name = "in*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# output port, east: the traffic manager abuts the block
[[timing.port]]
name = "out*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# register port, north, on reg_clk
[[timing.port]]
name = "csr*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full load, for IR analysis
[power]
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeregfile_128x64 = 2.5

# throughput and latency, from the bench
[[goal]]
figure = "bench_fragments_per_kcycle"
min = 2000

[[goal]]
figure = "bench_packets_per_kcycle"
min = 500

[[goal]]
figure = "bench_idle_latency_cycles"
max = 12

# area recovery: the die at most 29,000 um², about a sixth less than the 34,875 um² of the 800 MHz block
[[goal]]
figure = "die_area_um2"
max = 29000
