# Alkaid-ROB pin placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Spread pins evenly over a stretch of one edge, in the order given
proc spread_pins {names layer edge from to} {
  upvar die_right die_right die_top die_top
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_right $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_top] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc port_bits {port} {
  set names [list ${port}_valid]
  for {set bit 0} {$bit < 72} {incr bit} {
    lappend names "${port}_desc\[$bit\]"
  }
  lappend names ${port}_ready
  return $names
}

# Ingress ports 0 to 7 over the whole west edge, port 0 at the north end
set share [expr {($core_top - $core_bottom) / 8.0}]
for {set port 0} {$port < 8} {incr port} {
  set top [expr {$core_top - $port * $share}]
  spread_pins [port_bits in$port] M4 west [expr {$top - $share}] $top
}

# Ingress ports 8 to 15 over the western two thirds of the south edge, port 8 at the west end
set share [expr {($core_right - $core_left) * 2.0 / 3.0 / 8.0}]
for {set port 8} {$port < 16} {incr port} {
  set left [expr {$core_left + ($port - 8) * $share}]
  spread_pins [port_bits in$port] M5 south $left [expr {$left + $share}]
}

# Read a pin span from the settings, or take the outline of release 1.1's
proc pin_span {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Output port in the middle of the east edge, below the slot rows
# The slot rows start about 68 um up the core, so the 322 pins stay between 6 and 60 um.
set names [list out_valid]
for {set bit 0} {$bit < 320} {incr bit} {
  lappend names "out_desc\[$bit\]"
}
lappend names out_ready
spread_pins $names M4 east {*}[pin_span OUTPUT_PIN_SPAN {6.0 60.0}]

# Register port, reg_clk and reg_rst_n on the west half of the north edge
set names [list csr_req csr_write]
for {set bit 0} {$bit < 12} {incr bit} {
  lappend names "csr_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend names "csr_wdata\[$bit\]"
}
lappend names csr_ack
for {set bit 0} {$bit < 32} {incr bit} {
  lappend names "csr_rdata\[$bit\]"
}
lappend names reg_rst_n
spread_pins $names M5 north {*}[pin_span REGISTER_PIN_SPAN {8.0 56.0}]

# Scan ports between the register port and the middle
set names [list scan_en]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $names M5 north {*}[pin_span SCAN_PIN_SPAN {60.0 80.0}]

# Find the M7 track nearest a point, one track past a reserved one
# Every fourth M7 track from the first is kept free for the chip's routing, and the power grid's stacks
# land two tracks past a reserved one, so a clock port on the track after a reserved one meets neither.
proc clock_track {x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]]
  set best ""
  set index 0
  foreach track [$grid getGridX] {
    set along [expr {$track / double($dbu)}]
    if {$index % 4 == 1 && ($best eq "" || abs($along - $x) < abs($best - $x))} {
      set best $along
    }
    incr index
  }
  return $best
}

# core_clk on M7 at the middle of the north edge, core_rst_n beside it
# Both clock ports enter on M7, so that the nets from the ports to the tree's root buffers are trunk
# wiring on M6 and M7 from the edge on.
set middle [expr {($core_left + $core_right) / 2.0}]
place_pin -pin_name core_clk -layer M7 -location [list [clock_track $middle] $die_top] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$middle - 4.0}] $die_top] -force_to_die_boundary

# reg_clk on M7 just east of the register port
place_pin -pin_name reg_clk -layer M7 -location [list [clock_track [pin_span REG_CLK_PIN_X 57.0]] $die_top] -force_to_die_boundary
