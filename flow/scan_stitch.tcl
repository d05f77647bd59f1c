# Alkaid-ROB scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# Follow a clock net back through buffers and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Tell a synchronizer's first stage
# Its D comes from a flip-flop of the other clock, through inverters or buffers at most.
proc is_first_stage {inst clock_of} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      return 0
    }
    if {[dict exists $clock_of [$source getName]]} {
      return [expr {[dict get $clock_of [$source getName]] ne [dict get $clock_of [$inst getName]]}]
    }
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Sort flip-flops along a serpentine of horizontal bands, ten rows high, west to east and back
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $sorted] { lindex $entry 2 }]
}

# Sort flip-flops by the net on their clock pin, the groups along the serpentine
# Flip-flops on one clock net follow each other, so that a link between them sees no skew but that of
# the net's own wire. Before the tree a group is a clock gate's output or the clock port, after it a leaf
# buffer's or a clock gate's output net.
proc clock_order {insts band} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $members]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[serpentine [lindex $entry 2] $band]
  }
  return $ordered
}

# Collect the scan flip-flops by clock
set clock_of {}
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] && ![string match DFF* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  dict set clock_of [$inst getName] $clock
  if {![is_scan_flop $inst]} continue
  switch $clock {
    core_clk { lappend core_flops $inst }
    reg_clk { lappend reg_flops $inst }
    default { error "scan flip-flop [$inst getName] has no clock from core_clk or reg_clk" }
  }
}
set total [expr {[llength $core_flops] + [llength $reg_flops]}]
puts "scan chains: [llength $core_flops] core_clk and [llength $reg_flops] reg_clk flip-flops"

# Share the flip-flops out
# Chains 0 to 6 hold core_clk flip-flops. Chain 7 holds the rest of them, a lockup latch and then every
# reg_clk flip-flop, so that it crosses clocks once. Lengths differ by one at most.
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set ordered [clock_order $core_flops $band]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
set lengths [lsort -integer -decreasing $lengths]
if {[lindex $lengths end] < [llength $reg_flops]} {
  error "chain 7 is too short for the [llength $reg_flops] reg_clk flip-flops"
}
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $lengths $chain]
  if {$chain == $chain_count - 1} {
    set length [expr {$length - [llength $reg_flops]}]
  }
  lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
}
if {$start != [llength $ordered]} {
  error "scan chains: [expr {[llength $ordered] - $start}] core_clk flip-flops left over"
}

# Insert the lockup latch
# DLLx1 is open while core_clk is low, so the last core_clk flip-flop's data reach the first reg_clk
# flip-flop half a cycle late, which holds it through the shared shift edge.
set lockup [$block findInst scan_lockup_7]
if {$lockup eq "NULL"} {
  set lockup [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] scan_lockup_7]
  [$lockup findITerm CLK] connect [[$block findBTerm core_clk] getNet]
}
lassign [[lindex $reg_flops 0] getLocation] x y
$lockup setLocation $x $y
$lockup setPlacementStatus PLACED
set chain_7 [lindex $chains end]
lappend chain_7 $lockup {*}[clock_order $reg_flops $band]
lset chains end $chain_7

# Keep chain ends off synchronizer first stages
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set last [lindex $members end]
  if {[is_first_stage $last $clock_of]} {
    set members [lreplace $members end-1 end $last [lindex $members end-1]]
    lset chains $chain $members
    puts "scan chains: chain $chain no longer ends on [$last getName]"
  }
}

# Buffer the scan inputs at their pins
# With SCAN_IN_BUFFER_CELL set, each scan_in port drives one buffer placed at the pin, so that the port's
# load is a single cell input and the wire to the first flip-flop is timed inside the block's own views.
# The buffer is kept from repair, and a second stitch finds it and only moves the chain behind it.
set scan_in_nets {}
set scan_in_cell [expr {[info exists ::env(SCAN_IN_BUFFER_CELL)] ? $::env(SCAN_IN_BUFFER_CELL) : ""}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in_cell eq ""} {
    lappend scan_in_nets [$bterm getNet]
    continue
  }
  set buffer [$block findInst scan_in_buffer_$chain]
  if {$buffer eq "NULL"} {
    set master [$db findMaster $scan_in_cell]
    if {$master eq "NULL"} {
      error "scan chains: SCAN_IN_BUFFER_CELL $scan_in_cell is not in the libraries"
    }
    set buffer [odb::dbInst_create $block $master scan_in_buffer_$chain]
    [$buffer findITerm A] connect [$bterm getNet]
    [$buffer findITerm Y] connect [odb::dbNet_create $block scan_in_buffer_${chain}_out]

    # Place it inside the core edge nearest the pin
    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
  }
  lappend scan_in_nets [[$buffer findITerm Y] getNet]
  puts "scan chains: scan_in\[$chain\] drives [[$buffer getMaster] getName] [$buffer getName] at [$buffer getLocation]"
}

# Stitch: scan_in, SI, QN to the next SI or D, and the last QN to scan_out
set scan_buffer [$db findMaster $::env(SCAN_BUFFER_CELL)]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [lindex $scan_in_nets $chain]
  set flops 0
  foreach inst [lindex $chains $chain] {
    set input [expr {[is_scan_flop $inst] ? "SI" : "D"}]
    set iterm [$inst findITerm $input]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $previous
    set output [expr {[is_scan_flop $inst] ? "QN" : "Q"}]
    set previous [[$inst findITerm $output] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$inst findITerm $output] connect $previous
    }
    if {[is_scan_flop $inst]} {
      incr flops
    }
  }
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match scan_out_buffer_* [[$driver getInst] getName]]} {
    set buffer [$driver getInst]
    lassign [[lindex $chains $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $scan_buffer scan_out_buffer_$chain]
    lassign [[lindex $chains $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $port_net
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $previous
  puts "scan chains: chain $chain has $flops flip-flops, [[lindex $chains $chain 0] getName] to [[lindex $chains $chain end] getName]"
}

# Remove tie cells and buffers left without loads
# Stitching again after the tree leaves the buffers that earlier repairs put on the old links driving
# nothing. Kept cells, the spares among them, stay.
proc has_loads {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|INV)} $master] || [[$inst getMaster] getType] ne "CORE"} continue
    if {[$inst isDoNotTouch]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || ([$output getNet] ne "NULL" && [has_loads [$output getNet]])} continue
    if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      $iterm disconnect
      if {[$iterm isOutputSignal]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}

# Join the new cells to the supplies
global_connect
