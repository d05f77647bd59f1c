# Alkaid-ROB shift-mode timing coverage

# Read the routed netlist at one corner
foreach file $::env(SHIFT_LIB_FILES) {
  read_liberty $file
}
read_verilog $::env(SHIFT_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SHIFT_SPEF)

# Read the shift constraints and any case script after them
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
foreach script $::env(SHIFT_CASE) {
  source $script
}
set label $::env(SHIFT_LABEL)

# Count the endpoints with a setup and a hold check, and the scan flip-flops among the untimed
set endpoints 0
set setup_timed 0
set hold_timed 0
set untimed_flops 0
foreach pin [sta::endpoints] {
  incr endpoints
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set setup_known [expr {$setup ne "INF" && abs($setup) < 1e20}]
  set hold_known [expr {$hold ne "INF" && abs($hold) < 1e20}]
  incr setup_timed $setup_known
  incr hold_timed $hold_known
  if {!$setup_known && [get_property $pin is_port] == 0} {
    if {[string match "SDFH*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr untimed_flops
    }
  }
}
puts "shift timing: $label: $endpoints endpoints, $setup_timed with a setup check, $hold_timed with a hold check"
puts "shift timing: $label: $untimed_flops scan flip-flop pins without a setup check"

# Report the worst slack of each kind
puts [format "shift timing: %s: worst setup %.1f ps, worst hold %.1f ps" $label \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -group_path_count 1 -format end
