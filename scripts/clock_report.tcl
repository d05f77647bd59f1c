# Alkaid-ROB clock insertion and skew report

foreach file $::env(CHECK_LIB_FILES) {
  read_liberty $file
}
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics
# The routed database is judged on its extracted parasitics. Placement estimates serve the clock tree
# stage alone, and the report names the source.
if {$::env(CLOCK_PARASITICS) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} elseif {[file exists $::env(CLOCK_PARASITICS)]} {
  read_spef $::env(CLOCK_PARASITICS)
} else {
  error "clock report: no parasitics at $::env(CLOCK_PARASITICS)"
}
puts "clock report: parasitics from $::env(CLOCK_PARASITICS)"

# Take the derates off
# Insertion delay and skew are figures of the tree itself, so on-chip variation stays out of them.
unset_timing_derate

# Find the nearest clock gate above a clock pin
# Returns the gate's clock input, empty at the clock port, and the buffers passed on the way up. Results are
# kept per driving cell, because every sink of a leaf net asks the same question.
proc gate_above {pin} {
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    return [list "" 0]
  }
  if {[llength $drivers] > 1} {
    error "clock report: [get_full_name $net] has [llength $drivers] drivers"
  }
  set cell [get_cells -of_objects $drivers]
  set name [get_full_name $cell]
  if {[info exists ::gate_cache($name)]} {
    return $::gate_cache($name)
  }
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    set result [list [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] 0]
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      error "clock report: clock buffer $name ($master) has [llength $inputs] inputs"
    }
    lassign [gate_above $inputs] gate levels
    set result [list $gate [expr {$levels + 1}]]
  } else {
    error "clock report: the clock passes $name ($master), which is neither a buffer nor a clock gate"
  }
  set ::gate_cache($name) $result
  return $result
}

# Collect flip-flop and macro clock pins of the clock
set clock $::env(CLOCK_NAME)
set arrivals {}
set sinks {}
set counts {flop 0 macro 0}
foreach pin [get_pins -hierarchical * -filter "is_register_clock == true"] {
  set cell_name [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if {[string match fake* $cell_name]} {
    set kind macro
  } elseif {[string match DFF* $cell_name] || [string match SDF* $cell_name]} {
    set kind flop
  } else {
    continue
  }
  if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] < 0} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    error "clock report: [get_full_name $pin] has no clock arrival"
  }
  lappend arrivals [list $arrival $kind [get_full_name $pin]]
  dict incr counts $kind
  lassign [gate_above $pin] gate levels
  lappend sinks [list $arrival $kind $gate $levels]
}
if {[dict get $counts flop] == 0 || [dict get $counts macro] == 0} {
  error "clock report: found [dict get $counts flop] flip-flop and [dict get $counts macro] macro clock pins of $clock"
}
puts "clock report: [dict get $counts flop] flip-flop and [dict get $counts macro] macro clock pins of $clock"

# Work out insertion delay and skew
set sorted [lsort -real -index 0 $arrivals]
set earliest [lindex $sorted 0 0]
set latest [lindex $sorted end 0]
set skew [expr {$latest - $earliest}]
set report [open $::env(CLOCK_REPORT) w]
puts $report "clock $clock"
puts $report "parasitics $::env(CLOCK_PARASITICS)"
puts $report "flop_pins [dict get $counts flop]"
puts $report "macro_pins [dict get $counts macro]"
foreach kind {flop macro} {
  set times [lmap item $sorted {expr {[lindex $item 1] eq $kind ? [lindex $item 0] : [continue]}}]
  puts $report [format "%s_insertion_ps %.1f to %.1f" $kind [lindex $times 0] [lindex $times end]]
}
puts $report [format "insertion_ps %.1f" $latest]
puts $report [format "skew_ps %.1f" $skew]

# Split insertion at the clock gates
# The first part runs from the clock port to each gate's clock input, the second from there to each gated
# flip-flop. Flip-flops and macros with no gate above them are reported on their own.
set gate_inputs {}
set gate_levels {}
set after_gate {flop {} macro {}}
set gated_levels {}
set gated {flop {} macro {}}
set ungated {flop {} macro {}}
set ungated_levels {flop {} macro {}}
foreach sink $sinks {
  lassign $sink arrival kind gate levels
  if {$gate eq ""} {
    dict lappend ungated $kind $arrival
    dict lappend ungated_levels $kind $levels
    continue
  }
  if {![dict exists $gate_inputs $gate]} {
    set gate_arrival [get_property $gate arrival_max_rise]
    if {$gate_arrival eq "" || ![string is double $gate_arrival]} {
      error "clock report: [get_full_name $gate] has no clock arrival"
    }
    lassign [gate_above $gate] upper root_levels
    if {$upper ne ""} {
      error "clock report: clock gate [get_full_name $gate] stands behind [get_full_name $upper]"
    }
    dict set gate_inputs $gate $gate_arrival
    lappend gate_levels $root_levels
  }
  dict lappend gated $kind $arrival
  dict lappend after_gate $kind [expr {$arrival - [dict get $gate_inputs $gate]}]
  lappend gated_levels $levels
}

# Write the split
proc spread_line {key values} {
  if {[llength $values] == 0} {
    return "$key none"
  }
  set values [lsort -real $values]
  return [format "%s %.1f to %.1f, spread %.1f" $key [lindex $values 0] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}
proc level_line {key values} {
  if {[llength $values] == 0} {
    return "$key none"
  }
  set values [lsort -integer $values]
  return "$key [lindex $values 0] to [lindex $values end]"
}
puts $report "clock_gates [dict size $gate_inputs]"
puts $report "gated_flop_pins [llength [dict get $after_gate flop]]"
puts $report "gated_macro_pins [llength [dict get $after_gate macro]]"
puts $report "ungated_flop_pins [llength [dict get $ungated flop]]"
puts $report "ungated_macro_pins [llength [dict get $ungated macro]]"
puts $report [spread_line gate_input_insertion_ps [dict values $gate_inputs]]
puts $report [spread_line gate_to_flop_ps [dict get $after_gate flop]]
puts $report [spread_line gate_to_macro_ps [dict get $after_gate macro]]
puts $report [spread_line gated_flop_insertion_ps [dict get $gated flop]]
puts $report [spread_line ungated_flop_insertion_ps [dict get $ungated flop]]
puts $report [spread_line ungated_macro_insertion_ps [dict get $ungated macro]]
puts $report [level_line root_to_gate_buffers $gate_levels]
puts $report [level_line gate_to_sink_buffers $gated_levels]
puts $report [level_line root_to_ungated_flop_buffers [dict get $ungated_levels flop]]
puts $report [level_line root_to_ungated_macro_buffers [dict get $ungated_levels macro]]
puts $report "earliest pins"
foreach item [lrange $sorted 0 4] {
  puts $report [format "  %.1f %s %s" {*}$item]
}
puts $report "latest pins"
foreach item [lrange $sorted end-4 end] {
  puts $report [format "  %.1f %s %s" {*}$item]
}
close $report
set channel [open $::env(CLOCK_REPORT)]
puts -nonewline [read $channel]
close $channel

# Hold the figures to the limits
set failures {}
if {$latest > $::env(CLOCK_INSERTION_LIMIT)} {
  lappend failures [format "insertion delay %.1f ps is over %s ps" $latest $::env(CLOCK_INSERTION_LIMIT)]
}
if {$skew > $::env(CLOCK_SKEW_LIMIT)} {
  lappend failures [format "skew %.1f ps is over %s ps" $skew $::env(CLOCK_SKEW_LIMIT)]
}
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  error "clock report: [llength $failures] clock targets missed"
}
puts "clock report: insertion delay and skew of $clock within their limits"
