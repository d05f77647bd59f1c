# Alkaid-ROB netlist, parasitics and constraints read-back

# Read the kit's libraries
# The kit's own warnings come before the first marker line, and any warning between the two markers is the
# views' and fails the check.
foreach file $::env(VIEW_LIB_FILES) {
  read_liberty $file
}
puts "read-back: reading the views"

# Link the netlist, read the mode's constraints and the parasitics
# The parasitics come after the constraints, because a load set after them is timed wrongly.
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
puts "read-back: [llength [get_cells *]] cells, [llength [get_nets *]] nets, [llength [all_clocks]] clocks"
puts "read-back: views read"

# Check the annotation
# A driver whose net has no load gets no wire from the router, so only loaded nets must be annotated.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "read-back: no annotation counts in the report"
}
set loaded {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "read-back: unannotated driver $name is not in the netlist"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend loaded $name
  }
}
puts "read-back: $unannotated drivers unannotated, [expr {$unannotated - [llength $loaded]}] of them without a load, $partial in part"
if {[llength $loaded] > 0 || $partial > 0} {
  error "read-back: loaded nets without parasitics, driven by [lrange $loaded 0 9]"
}

# Time a path from an input port and one to an output port
foreach {through port} [list -from $::env(VIEW_INPUT) -to $::env(VIEW_OUTPUT)] {
  foreach side {max min} {
    set command [list report_checks -path_delay $side $through [get_ports $port] -digits 1 -format full_clock_expanded]
    with_output_to_variable text $command
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      error "read-back: no $side path $through $port"
    }
    regexp {Endpoint: (\S+)} $text -> endpoint
    regexp {Startpoint: (\S+)} $text -> startpoint
    puts [format "read-back: %s %s to %s, slack %.1f ps" $side $startpoint $endpoint $slack]
  }
}
