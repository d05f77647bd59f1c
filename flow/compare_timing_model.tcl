# Alkaid-ROB port slack in a small top

# Read the kit's libraries
foreach file $::env(VIEW_LIB_FILES) {
  read_liberty $file
}
set run $::env(COMPARE_RUN)
set mode $::env(COMPARE_MODE)
puts "compare: $run run, $mode mode, [file tail $::env(VIEW_LIBERTY)]"

# Write the top
# The top holds one copy of the block, with every block port on a top port of the same name.
set channel [open $::env(VIEW_NETLIST)]
set declarations {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations $direction [string trim $range] $name
  } elseif {[llength $declarations] > 0 && [string trim $line] ne ""} {
    break
  }
}
close $channel
set output [open $::env(COMPARE_TOP) w]
puts $output "module $::env(DESIGN_NAME)_top ([join [lmap {d r n} $declarations {set n}] {, }]);"
foreach {direction range name} $declarations {
  puts $output "  $direction [string trim "$range $name"];"
}
puts $output "  $::env(DESIGN_NAME) u_block ([join [lmap {d r n} $declarations {format ".%s(%s)" $n $n}] {, }]);"
puts $output "endmodule"
close $output
puts "compare: top with [expr {[llength $declarations] / 3}] port declarations"

# Link the block's model in the top, or its routed netlist alone
# The netlist is its own top, because OpenSTA does not join parasitics read with -path to the top's nets at
# the block's pins. In the generated top, 1,604 port nets were left partly annotated and lost their wires.
puts "compare: reading the views"
if {$run eq "model"} {
  read_liberty $::env(VIEW_LIBERTY)
  read_verilog $::env(COMPARE_TOP)
  link_design $::env(DESIGN_NAME)_top
} else {
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(DESIGN_NAME)
}
puts "compare: views read"

# Take the mean clock arrival from the model
# Both runs count the port budgets from the same point, the middle of the model's clock tree paths.
set channel [open $::env(VIEW_LIBERTY)]
set text [read $channel]
close $channel
foreach clock {core_clk reg_clk} {
  set start [string first "pin(\"$clock\")" $text]
  set group [string range $text $start [string first "    pin(" $text [expr {$start + 1}]]]
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(\\w+\\) \{\\s*values\\(\"(\[-0-9.\]+)" $group -> time]} {
      error "compare: no $type table for $clock in $::env(VIEW_LIBERTY)"
    }
    lappend times $time
  }
  set ::mean_arrival($clock) [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  puts [format "compare: %s budgets count from %.1f ps after the clock port" $clock $::mean_arrival($clock)]
}

# Write the top's constraints
# They are the block's constraints of the mode, with each port budget counted from a virtual clock that
# stands at the block's mean arrival. The clock's uncertainty and exceptions are given to its virtual
# clock too. The sign-off command's SDC procedures, which find the mean arrival, are not read, because the
# model has no registers.
set channel [open $::env(COMPARE_MODE_SDC)]
set block_sdc [read $channel]
close $channel
if {![regsub -line {^\s*source\s+\S*sdc\.tcl\s*$} $block_sdc {} block_sdc]} {
  error "compare: $::env(COMPARE_MODE_SDC) does not source the sign-off SDC procedures"
}
set driving_cells [regexp -all -inline -line {^\s*set_driving_cell\s.*$} $block_sdc]
regsub -all -line {^\s*set_driving_cell\s.*$} $block_sdc {} block_sdc
set top_sdc "proc at_mean_arrival {clock} {\n  return \[list -clock \${clock}_mean\]\n}\n"
set clocks {}
foreach line [split $block_sdc \n] {
  if {[regexp {^\s*create_clock\s+-name\s+(\w+)\s+-period\s+(\S+)\s} $line -> clock period]} {
    lappend clocks $clock
    append top_sdc "$line\ncreate_clock -name ${clock}_mean -period $period\n"
    append top_sdc [format "set_clock_latency %.2f \[get_clocks ${clock}_mean\]\n" $::mean_arrival($clock)]
    continue
  }
  regsub -all {\[get_clocks (\w+)\]} $line {[get_clocks {\1 \1_mean}]} line
  append top_sdc "$line\n"
}

# Propagate the block's clocks and leave the model's instance underated
# The model carries the block's derates on every arc, so the chip sets its instances to 1.0, as the
# integration notes give. The netlist keeps the derates of its own cells, as it would in flat timing.
append top_sdc "\n# Clock trees\nset_propagated_clock \[get_clocks {$clocks}\]\n"
if {$run eq "model"} {
  append top_sdc "\n# Block instance\n"
  foreach side {early late} {
    append top_sdc "set_timing_derate -$side -cell_delay 1.0 \[get_cells u_block\]\n"
    append top_sdc "set_timing_derate -$side -cell_check 1.0 \[get_cells u_block\]\n"
  }
}
set output [open $::env(COMPARE_SDC) w]
puts -nonewline $output $top_sdc
close $output
read_sdc $::env(COMPARE_SDC)

# Read the block's parasitics
# They come after the constraints, because a load set after them is timed wrongly.
if {$run eq "netlist"} {
  read_spef $::env(VIEW_SPEF)
  report_parasitic_annotation
}

# Find the worst slack of the paths from an input or to an output
# The model's few pins are timed path by path. On the netlist, the slack of the port's pin is taken, and
# the paths are looked for only where the model has none, because a port that drives a cell without a
# load gets a slack on its pin though no path starts there.
proc path_slack {port side} {
  set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slack -
  foreach end [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set value [sta::time_sta_ui [$end slack]]
    if {$slack eq "-" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc port_slack {port side condition} {
  global run reference
  if {$run eq "model"} {
    return [path_slack $port $side]
  }
  set slack [get_property $port slack_$side]
  if {$slack eq "" || abs($slack) > 1e9} {
    return -
  }
  if {[dict get $reference [get_full_name $port] $condition $side] eq "-"} {
    return [path_slack $port $side]
  }
  return $slack
}

# Read the model's slacks
if {$run eq "netlist"} {
  set channel [open $::env(COMPARE_REFERENCE)]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line name direction ramp_max ramp_min driven_max driven_min
    dict set reference $name [dict create ramp [dict create max $ramp_max min $ramp_min] \
      driven [dict create max $driven_max min $driven_min]]
  }
  close $channel
}

# Time every port with a ramp at the inputs, then with the driving cell
# The ramp times the model's arcs alone. With the driving cell, the chip's driver sees the model's pin as
# a lumped capacitance and the netlist's as the wire's RC network, which the timer treats differently.
set ports [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]]
set clock_ports [lmap clock $clocks {get_full_name [get_property [get_clocks $clock] sources]}]
foreach condition {ramp driven} {
  if {$condition eq "ramp"} {
    set_input_transition $::env(COMPARE_RAMP) [all_inputs]
  } else {
    foreach line $driving_cells {
      eval $line
    }
  }
  set timed 0
  foreach name $ports {
    if {$name in $clock_ports} {
      continue
    }
    foreach side {max min} {
      set slack [port_slack [get_ports $name] $side $condition]
      if {$slack ne "-"} {
        set slack [format %.2f $slack]
        incr timed
      }
      dict set slacks $name $condition $side $slack
    }
  }
  puts "compare: $timed port slacks with the $condition inputs"
}

# Write the slacks
set output [open $::env(COMPARE_SLACK) w]
foreach name $ports {
  if {$name in $clock_ports} {
    continue
  }
  set row [list $name [get_property [get_ports $name] direction]]
  foreach condition {ramp driven} {
    foreach side {max min} {
      lappend row [dict get $slacks $name $condition $side]
    }
  }
  puts $output [join $row " "]
}
close $output
puts "compare: slacks written to [file tail $::env(COMPARE_SLACK)]"
