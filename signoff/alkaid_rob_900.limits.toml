# Alkaid-ROB 900 MHz speed grade, the specification's limits
# The same engine and outline as the 800 MHz block, with core_clk at 900 MHz. The core fabric and the traffic
# manager keep their wire delays, so the port budgets stay as absolute times and the block keeps the rest.
kind = "block"
kit = "asap7"

# twice the planned 50,000 cells, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
# bound on every crossing and asynchronous input: one core_clk period
max_delay_ns = 1.111

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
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

# macro power at full load, for IR analysis: the 800 MHz figures of 1.5 and 2.5 mW scaled by 900/800
[power]
macro_mw.fakeram7_256x34 = 1.69
macro_mw.fakeregfile_128x64 = 2.82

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

# the outline of the 800 MHz block, so that the chip places either grade in the same place:
# a 210.6 x 157.95 um core (4:3) in a 214.92 x 162.27 um die
[[goal]]
figure = "die_area_um2"
min = 34874
max = 34876
