# Alkaid-ROB hold by endpoint class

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

# Time the shift paths and the crossings as the flow's repair does
# The repair runs with scan_en free and with hold checked between the two clocks, so the classes are
# measured the same way.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set block [ord::get_db_block]
set script_dir [file dirname [file normalize [info script]]]
set classes {scan_link scan_in_port ingress_port other_port sram_pin functional crossing output_port}

# Give an endpoint its class from its worst hold path
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {[string first / [get_full_name $end]] < 0} {
    return output_port
  }
  set start_name [get_full_name $start]
  if {[string first / $start_name] < 0} {
    if {[string match scan_in* $start_name]} {
      return scan_in_port
    }
    if {[regexp {^in[0-9]+_} $start_name]} {
      return ingress_port
    }
    return other_port
  }
  if {$start_clock ne "" && $end_clock ne "" && [get_full_name $start_clock] ne [get_full_name $end_clock]} {
    return crossing
  }
  set master [get_property [get_cells -of_objects $end] ref_name]
  if {[string match fake* $master]} {
    return sram_pin
  }
  if {[get_property $end lib_pin_name] eq "SI"} {
    return scan_link
  }
  return functional
}

# Find the worst fast-corner hold path of every endpoint
proc endpoint_classes {} {
  set result {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    dict set result $end [list [path_class $path] [get_property $path slack]]
  }
  return $result
}

# Estimate, route globally or read the extracted parasitics
proc load_parasitics {kind} {
  switch -glob $kind {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      source [file join $::script_dir route_prepare.tcl]
      global_route -allow_congestion
      estimate_parasitics -global_routing
    }
    extracted {
      extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
      set spef [file rootname $::env(REPORT_FILE)].spef
      write_spef $spef
      read_spef -corner slow $spef
      read_spef -corner fast $spef
    }
    default {
      read_spef -corner slow $kind
      read_spef -corner fast $kind
    }
  }
}

# Follow a hold buffer forward to the endpoints it serves
# Buffers and hold cells are passed through first. Where they end on a gate's input, the search goes on
# through the gate's outputs, a few levels deep, until it meets an endpoint.
proc served_endpoints {inst endpoints} {
  set found {}
  set pending [list [list $inst 0]]
  set seen {}
  while {[llength $pending] > 0 && [llength $found] == 0} {
    lassign [lindex $pending 0] current depth
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getName]] || $depth > 8} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        set pin [string map {\\ ""} "[$next getName]/[[$load getMTerm] getName]"]
        if {[dict exists $endpoints $pin]} {
          lappend found $pin
        } else {
          lappend pending [list $next [expr {$depth + 1}]]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[dict exists $endpoints [$bterm getName]]} {
          lappend found [$bterm getName]
        }
      }
    }
  }
  return $found
}

# Time the stage
load_parasitics $::env(HOLD_PARASITICS)
set measured [endpoint_classes]
puts "hold report: [dict size $measured] endpoints timed at FF"

# Compare with placement estimates on the same database
set compare [expr {[info exists ::env(HOLD_COMPARE)] && $::env(HOLD_COMPARE) ne ""}]
if {$compare} {
  load_parasitics placement
  set estimated [endpoint_classes]
}

# Count hold buffers by the class they serve
set buffers {}
set unclassed 0
set port_cells 0
foreach inst [$block getInsts] {
  if {[string match port_hold* [$inst getName]]} {
    incr port_cells
    continue
  }
  if {![string match hold* [$inst getName]]} continue
  set class ""
  set pins [served_endpoints $inst $measured]
  if {[llength $pins] > 0} {
    set class [lindex [dict get $measured [lindex $pins 0]] 0]
  }
  if {$class eq ""} {
    incr unclassed
    continue
  }
  dict incr buffers $class
}

# Sum up each class
set report [open $::env(REPORT_FILE) w]
puts $report "stage $::env(STAGE_DB)"
puts $report "parasitics $::env(HOLD_PARASITICS)"
puts $report [format "%-14s %9s %9s %10s %8s %8s %8s %12s %11s" class endpoints buffers worst_ps \
  under_0 under_10 under_20 delta_worst delta_mean]
foreach class $classes {
  set count 0
  set worst ""
  set under {0 0 0}
  set delta_worst ""
  set delta_sum 0.0
  set delta_count 0
  dict for {pin entry} $measured {
    lassign $entry pin_class slack
    if {$pin_class ne $class} continue
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    foreach limit {0 10 20} index {0 1 2} {
      if {$slack < $limit} {
        lset under $index [expr {[lindex $under $index] + 1}]
      }
    }
    if {$compare && [dict exists $estimated $pin]} {
      set delta [expr {$slack - [lindex [dict get $estimated $pin] 1]}]
      if {$delta_worst eq "" || $delta < $delta_worst} {
        set delta_worst $delta
      }
      set delta_sum [expr {$delta_sum + $delta}]
      incr delta_count
    }
  }
  set held [expr {[dict exists $buffers $class] ? [dict get $buffers $class] : 0}]
  puts $report [format "%-14s %9d %9d %10s %8d %8d %8d %12s %11s" $class $count $held \
    [expr {$worst eq "" ? "-" : [format %.1f $worst]}] {*}$under \
    [expr {$delta_worst eq "" ? "-" : [format %.1f $delta_worst]}] \
    [expr {$delta_count == 0 ? "-" : [format %.1f [expr {$delta_sum / $delta_count}]]}]]
}
puts $report "hold_buffers_unclassed $unclassed"
puts $report "port_delay_cells $port_cells"
close $report
