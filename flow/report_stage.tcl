# Alkaid-ROB stage report after the clock tree

# Read the stage at the slow and fast corners
define_corners slow fast
foreach file $::env(CHECK_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_CHECK_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Estimate or extract the parasitics
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# The extraction reaches the timer only through a SPEF file, read at each corner.
if {$::env(STAGE_PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef [file rootname $::env(REPORT_FILE)].spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]

# Count cells and area
# Fill and decap cells count as neither cells nor area, tap cells as area alone.
set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match BUF* $name]} {
    incr buffers
  }
}

# Time both corners
set lines {}
foreach corner {slow fast} {
  lappend lines [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  lappend lines [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  lappend lines [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  lappend lines [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}

# Route again globally and count the edges over the router's derated capacity
set overflow ""
if {[info exists ::env(STAGE_CONGESTION)]} {
  file delete $::env(STAGE_CONGESTION)
  source [file join [file dirname [info script]] route_prepare.tcl]
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  global_route -allow_congestion -congestion_report_file $::env(STAGE_CONGESTION)
  set overflow 0
  if {[file exists $::env(STAGE_CONGESTION)]} {
    set channel [open $::env(STAGE_CONGESTION)]
    set overflow [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
}

set report [open $::env(REPORT_FILE) w]
puts $report "stage $::env(STAGE_DB)"
puts $report "constraints $::env(STAGE_SDC)"
puts $report "parasitics $::env(STAGE_PARASITICS)"
puts $report [join $lines \n]
if {$overflow ne ""} {
  puts $report "overflow_edges $overflow"
}
puts $report "cells $cells"
puts $report "buffers $buffers"
puts $report [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
