include = "signoff/alkaid_rob_900.limits.toml"
design = "build/g900/rev3/design.json"

# revision 3 on the layout of the 900 MHz grade

[files]
synth = "build/g900/rev3/synth/alkaid_rob.v"
def = "build/g900/rev3/final/alkaid_rob.def"
gds = "build/g900/rev3/final/alkaid_rob.gds"

# functional mode and scan shift
[[mode]]
name = "func"
sdc = ["constraints/alkaid_rob_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alkaid_rob_900_shift.sdc"]

# kit macros with their own behavioural models
[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, and scan_out is tied low in the RTL until then"

# port budgets the specification leaves to the implementation
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.555]
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 4

# scan_en in shift mode reaches the clock gates' test enables, timed with the scan inputs' budget
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"

# functional ports during shift, held to their functional budgets
[[timing.port]]
name = "in*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "csr*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# clocks, resets and scan_en
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, asserted at once and released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
modes = ["func"]
reason = "the synchronized core reset clears the register bridge's own reset synchronizer in reg_clk, so that csr_ack falls with a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_bridge.request", "u_csr_bridge.acknowledge"]
reason = "request and acknowledge levels of the register bridge's four-phase crossing"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.request_write", "u_csr_bridge.request_address", "u_csr_bridge.request_data"]
reason = "access fields held in reg_clk while the request level is high, and taken into core_clk when the synchronized request starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.read_data_hold"]
reason = "read data held in core_clk while the acknowledge level is high, and taken into reg_clk when the synchronized acknowledge ends the access"

# netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "the lockup latch between the core_clk and reg_clk flip-flops of scan chain 7"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "the register port takes byte addresses of 32-bit registers, so bits 1 and 0 are ignored"

# metal-only change on the routed layout of the 900 MHz grade
[frozen]
start = "build/g900/final/alkaid_rob.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
# held layers: the change is wired on M1 to M5 and their vias (doc/plan.rst, Revision 3)
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "revision 3 is wired from the spare cells of the 900 MHz grade on M1 to M5, and M6 to M9 stay as released"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# one net for each of the 15 gates, the 12 layout nets read, the 3 old register inputs and 4 tie nets in
# each of the 2 clusters used (doc/plan.rst, Revision 3)
[[goal]]
figure = "nets_rerouted"
max = 38
