# Alkaid-ROB delay file for timed simulation

# Read the corner's libraries and the routed layout
foreach file $::env(SDF_LIB_FILES) {
  read_liberty $file
}
foreach file $::env(SDF_LEF_FILES) {
  read_lef $file
}
read_def $::env(SDF_DEF)

# Read the functional constraints for the port drivers, loads and clocks
# scan_en is released from its case analysis, so that one file serves both modes.
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
unset_case_analysis [get_ports scan_en]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Read the parasitics that sign-off extracted from the same layout
# A placed layout has none, and its wires are estimated from the placement instead.
if {$::env(SDF_SPEF) ne ""} {
  read_spef $::env(SDF_SPEF)
  with_output_to_variable annotation {report_parasitic_annotation}
  puts "sdf: [join [split [string trim $annotation] \n] {, }]"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "sdf: wires estimated from the placement"
}

# Write the netlist without physical cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SDF_NETLIST)

# Write the delays
# The file holds the corner's cell and wire delays. Derates and uncertainty stay with the timer. Arcs that
# timing leaves out, such as set and reset to output, get their values too.
write_sdf -divider . -digits 4 -compute_unused_arcs $::env(SDF_FILE)
puts "sdf: [llength [get_cells *]] cells, [llength [get_nets *]] nets, written to $::env(SDF_FILE)"

# Report the mean clock arrival at the registers of each clock
# The timed wrapper drives and samples the ports against it, as the port budgets are given against the
# register nearest the mean arrival.
set report [open $::env(SDF_LATENCY) w]
foreach clock [all_clocks] {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr count
  }
  set mean [expr {round($total / $count)}]
  puts $report "[get_name $clock] $mean"
  puts "sdf: [get_name $clock]: $count register clock pins, mean arrival $mean ps"
}
close $report
