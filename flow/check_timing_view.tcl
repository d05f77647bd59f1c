# Alkaid-ROB timing view read-back

puts "read-back: reading the views"
read_liberty $::env(VIEW_LIBERTY)
set cell [get_lib_cells -quiet */$::env(DESIGN_NAME)]
if {[llength $cell] != 1} {
  error "read-back: $::env(VIEW_LIBERTY) has no single cell $::env(DESIGN_NAME)"
}

# Count the arcs by role
# A clock tree path arc has no start, so it is listed under its clock pin.
set roles {}
foreach arc_set [$cell timing_arc_sets] {
  set port [$arc_set from]
  if {$port eq "NULL"} {
    set port [$arc_set to]
  }
  dict lappend roles [$arc_set role] [$port name]
}
foreach role [lsort [dict keys $roles]] {
  puts "read-back: [llength [dict get $roles $role]] $role arcs"
}
foreach clock {core_clk reg_clk} {
  foreach role {{min clock tree path} {max clock tree path}} {
    if {![dict exists $roles $role] || $clock ni [dict get $roles $role]} {
      error "read-back: $clock has no $role arc"
    }
  }
}

# Print the clock insertion
# The tables are read from the file, at the first input slew of each clock pin's table.
set channel [open $::env(VIEW_LIBERTY)]
set text [read $channel]
close $channel
foreach clock {core_clk reg_clk} {
  set start [string first "pin(\"$clock\")" $text]
  set end [string first "    pin(" $text [expr {$start + 1}]]
  set group [string range $text $start $end]
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(\\w+\\) \{\\s*values\\(\"(\[-0-9.\]+)" $group -> rise]} {
      error "read-back: no $type table for $clock"
    }
    puts [format "read-back: %s %s %.1f ps (rise, first slew)" $clock $type $rise]
  }
}

# Time one copy in a small top
# One input and one output of each clock are timed, with the ports' delays at zero and the SDC's 4 fF
# load on the outputs.
set top $::env(VIEW_TOP_NETLIST)
set output [open $top w]
puts $output "module $::env(DESIGN_NAME)_top (core_clk, reg_clk, in0_valid, out_valid, csr_req, csr_ack);"
puts $output "  input core_clk, reg_clk, in0_valid, csr_req;"
puts $output "  output out_valid, csr_ack;"
puts $output "  $::env(DESIGN_NAME) u_rob (.core_clk(core_clk), .reg_clk(reg_clk), .in0_valid(in0_valid),"
puts $output "    .out_valid(out_valid), .csr_req(csr_req), .csr_ack(csr_ack));"
puts $output "endmodule"
close $output
read_verilog $top
link_design $::env(DESIGN_NAME)_top
puts "read-back: views read"

create_clock -name core_clk -period $::env(CORE_PERIOD_PS) [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock core_clk [get_ports in0_valid]
set_output_delay 0 -clock core_clk [get_ports out_valid]
set_input_delay 0 -clock reg_clk [get_ports csr_req]
set_output_delay 0 -clock reg_clk [get_ports csr_ack]
set_load 4 [all_outputs]

# Each input's check comes out as its required time, and each output's arc as its arrival.
foreach {port period} [list in0_valid $::env(CORE_PERIOD_PS) csr_req 5000 out_valid $::env(CORE_PERIOD_PS) csr_ack 5000] {
  set direction [get_property [get_ports $port] direction]
  foreach side {max min} {
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set command [list report_checks -path_delay $side $through [get_ports $port] -digits 1]
    with_output_to_variable text $command
    if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]
        || ![regexp {(-?[0-9.]+)\s+data required time} $text -> required]} {
      error "read-back: no $side path through $port"
    }
    if {$direction eq "input"} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set value [expr {$side eq "max" ? $period - $required : $required}]
    } else {
      set check [expr {$side eq "max" ? "late clock to output" : "early clock to output"}]
      set value $arrival
    }
    puts [format "read-back: %s %s %.1f ps" $port $check $value]
  }
}
