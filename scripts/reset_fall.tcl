# Alkaid-ROB output fall after a reset

# Read the routed netlist at one corner
foreach file $::env(RESET_LIB_FILES) {
  read_liberty $file
}
read_verilog $::env(RESET_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(RESET_SPEF)
puts "reset fall: [llength [get_cells *]] cells, limit $::env(RESET_LIMIT_PS) ps"

# Drive and load the ports as the constraints do, with the late derates of sign-off
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Time through the set and clear arcs of the reset synchronizers
# The outputs fall through them, and OpenSTA leaves them out of every path unless told.
set sta_preset_clear_arcs_enabled $::env(RESET_ARCS)

# Bound the fall of each handshake output after its reset
# csr_ack falls after a core reset through the core reset synchronizer and then the register port's own.
set limit $::env(RESET_LIMIT_PS)
set failures 0
foreach {reset outputs} {core_rst_n {in*_ready out_valid csr_ack} reg_rst_n {csr_ack}} {
  set targets [get_ports $outputs]
  set_max_delay $limit -from [get_ports $reset] -to $targets
  set worst_delay ""
  set worst_port ""
  foreach port $targets {
    set name [get_full_name $port]
    set paths [find_timing_paths -from [get_ports $reset] -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts "reset fall: FAIL: no path from $reset to $name"
      incr failures
      continue
    }
    set delay [expr {$limit - [sta::time_sta_ui [[lindex $paths 0] slack]]}]
    if {$delay > $limit} {
      puts [format "reset fall: FAIL: %s falls %.1f ps after %s falls, over the limit of %s ps" $name $delay $reset $limit]
      incr failures
    }
    if {$worst_delay eq "" || $delay > $worst_delay} {
      set worst_delay $delay
      set worst_port $name
    }
  }
  if {$worst_delay ne ""} {
    puts [format "reset fall: %s to %d outputs, worst %s at %.1f ps" $reset [llength $targets] $worst_port $worst_delay]
    report_checks -from [get_ports $reset] -to [get_ports $worst_port] -path_delay max -format full -digits 1
  }
}

# Fail on any output over the limit or without a path
if {$failures > 0} {
  puts "reset fall: FAIL: $failures problems"
  exit 1
}
puts "reset fall: PASS"
