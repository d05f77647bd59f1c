# Alkaid-ROB scan shift mode

source /opt/signoff/sdc.tcl

# core_clk
# Both clocks come from the tester at 100 MHz in step, so they are timed together, and the lockup latch
# that closes chain 7 is timed across them.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros
# The macros have a typical view only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x34 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x34 */fakeregfile_128x64}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# Scan enabled
# scan_en is held high for the whole shift, at the SE pins of the scan flip-flops rather than at its port.
# Held at the port, the constant reaches the test enable of every clock gate, and the timer then passes no
# clock edge through the gates, so every flip-flop behind one would go untimed. The gates' SE pins stay
# free, and their clocks pass as in the chip's test.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ SDFH*"] -filter "name == SE"]

# Scan ports
# Chains 0 to 6 begin and end on core_clk flip-flops. Chain 7 begins on core_clk and ends on reg_clk.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
# scan_en comes from the tester with the scan inputs, and is timed to the clock gates' test enables, which
# the case above leaves free.
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set outside [at_mean_arrival reg_clk]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# Ingress ports, core_clk
set outside [at_mean_arrival core_clk]
set ingress_inputs [get_ports {in*_valid in*_desc[*]}]
set_input_delay {*}$outside -max 650 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 650 [get_ports in*_ready]
set_output_delay {*}$outside -min 0 [get_ports in*_ready]

# Output port, core_clk
set_input_delay {*}$outside -max 450 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 450 [get_ports {out_valid out_desc[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_desc[*]}]

# Register port, reg_clk
set outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$outside -max 2000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 2000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Asynchronous resets
# core_rst_n and reg_rst_n assert at any time and reach only the reset synchronizers' clear pins.
# The bound of one core_clk period keeps their release within a cycle of every synchronizer.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
