# Alkaid-ROB hold ECO on the routed layout

# Read the routed layout at the slow and fast corners
define_corners slow fast
foreach file $::env(CHECK_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_CHECK_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file join [file dirname [info script]] route_prepare.tcl]

# Time hold as the repair before routing does
# scan_en is free and hold is checked between the two clocks, which the shift mode runs in step.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Read the extracted parasitics at both corners
# The extraction reaches the timer only through a SPEF file.
set block [ord::get_db_block]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
puts [format "hold eco: before repair, hold %.1f ps at FF and %.1f ps at SS, setup %.1f ps at SS" \
  [worst_slack -min -corner fast] [worst_slack -min -corner slow] [worst_slack -max -corner slow]]

# Note every cell's master and place, and every net's pins
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair hold on the extracted wires
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Legalize only new and resized cells
# Cells that kept their master and place are locked around detailed placement, so that their wiring
# stays as routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master x y status
  if {$status ne "PLACED" || $master ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wiring off every net whose pins changed or moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set moved $name 1
    continue
  }
  lassign [dict get $before $name] master x y
  if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "hold eco: [dict size $moved] new or changed cells, $rerouted nets to route again"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_DB_OUT)
