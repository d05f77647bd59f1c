# Alkaid-ROB abstract read-back

read_lef $::env(TECH_LEF)
puts "read-back: reading the views"
read_lef $::env(VIEW_LEF)
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
  error "read-back: the LEF has no macro $::env(DESIGN_NAME)"
}
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set m7 [$tech findLayer M7]
set width [$master getWidth]
set height [$master getHeight]

# Count the pins and their layers
# Each signal pin's centre is kept for the track check, and one pin on the west and one on the south
# edge for the routing test.
set centres {}
set west_pin ""
set south_pin ""
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict incr layers $layer
      if {[$mterm getSigType] in {POWER GROUND}} continue
      lappend centres [list $layer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$west_pin eq "" && $layer eq "M4" && [$box xMin] == 0} {
        set west_pin [$mterm getName]
      }
      if {$south_pin eq "" && $layer eq "M5" && [$box yMin] == 0} {
        set south_pin [$mterm getName]
      }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    if {![dict exists $layers M8] || ![dict exists $layers M9]} {
      error "read-back: supply pin [$mterm getName] lacks M8 or M9 shapes: $layers"
    }
    puts "read-back: supply pin [$mterm getName] with [join [lmap {layer count} $layers {string cat "$count on $layer"}] {, }]"
  }
}
# Only the two clock ports stand on M7
set off_layers [lsearch -all -inline -not -regexp $centres {^M[45] }]
if {[llength $off_layers] != 2 || [llength [lsearch -all -regexp $off_layers {^M7 }]] != 2} {
  error "read-back: signal pin shapes off M4 and M5 other than the two clock ports on M7: [lrange $off_layers 0 4]"
}
puts "read-back: [llength $centres] signal pin shapes, all on M4 and M5 but the two clock ports on M7"

# Find the openings between the M7 blockages
# An opening at the block's edge is bounded by the chip's wiring, not by the block.
set strips {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] > 0 || [$box yMax] < $height} {
    error "read-back: an M7 blockage does not span the block's height"
  }
  lappend strips [list [$box xMin] [$box xMax] [$box getDesignRuleWidth]]
}
set strips [lsort -integer -index 0 $strips]
set openings {}
set left [expr {-$width}]
foreach strip $strips {
  lassign $strip strip_left strip_right
  if {$strip_left > $left} {
    lappend openings [list $left $strip_left]
  }
  set left [expr {max($left, $strip_right)}]
}
if {$left < $width} {
  lappend openings [list $left [expr {2 * $width}]]
}
puts "read-back: [llength $strips] M7 blockages leave [llength $openings] openings"

# Read a top with four copies
# The chip takes the platform's tracks. Copies in N and FS are placed in two columns of two.
set margin 20000
set gap 10000
set die_width [expr {2 * $margin + 2 * $width + $gap}]
set die_height [expr {2 * $margin + 2 * $height + $gap}]
set top_def $::env(VIEW_TOP_DEF)
set output [open $top_def w]
puts $output "VERSION 5.8 ;"
puts $output "DIVIDERCHAR \"/\" ;"
puts $output "BUSBITCHARS \"\[\]\" ;"
puts $output "DESIGN $::env(DESIGN_NAME)_top ;"
puts $output "UNITS DISTANCE MICRONS [$tech getDbUnitsPerMicron] ;"
puts $output "DIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
puts $output "COMPONENTS 4 ;"
foreach {name orientation column row} {u_rob_0 N 0 0 u_rob_1 N 1 0 u_rob_2 FS 0 1 u_rob_3 FS 1 1} {
  set x [expr {$margin + $column * ($width + $gap)}]
  set y [expr {$margin + $row * ($height + $gap)}]
  puts $output "    - $name $::env(DESIGN_NAME) + PLACED ( $x $y ) $orientation ;"
}
puts $output "END COMPONENTS"
puts $output "END DESIGN"
close $output
read_def $top_def
puts "read-back: views read"
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

proc grid_of {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}
proc on_grid {value grid} {
  lassign $grid offset pitch
  expr {($value - $offset) % $pitch == 0}
}
set m7_grid [grid_of $m7 x]
set m5_grid [grid_of $m5 x]
set m4_grid [grid_of $m4 y]

# Where a point of the block lands in the top
proc landing {orientation x y box_x box_y} {
  global width height
  set x [expr {$orientation in {R0 MX} ? $box_x + $x : $box_x + $width - $x}]
  set y [expr {$orientation in {R0 MY} ? $box_y + $y : $box_y + $height - $y}]
  return [list $x $y]
}

# Put every copy on the tracks
# A copy moves right until its middle opening and an M5 pin stand on chip tracks, and up until an M4 pin
# does. The search is also made for a copy flipped left to right (FN), and its result reported, though no
# copy here is flipped so.
set middle [lindex $openings [expr {[llength $openings] / 2}]]
set middle_centre [expr {([lindex $middle 0] + [lindex $middle 1]) / 2}]
set m5_pin [lindex [lsearch -inline -index 0 $centres M5] 1]
set m4_pin [lindex [lsearch -inline -index 0 $centres M4] 2]
set divisor [lindex $m7_grid 1]
set remainder [lindex $m5_grid 1]
while {$remainder > 0} {
  lassign [list $remainder [expr {$divisor % $remainder}]] divisor remainder
}
set common [expr {[lindex $m7_grid 1] * [lindex $m5_grid 1] / $divisor}]
foreach orientation {R0 MX MY} {
  set shift ""
  for {set step 0} {$step < $common} {incr step} {
    if {[on_grid [lindex [landing $orientation $middle_centre 0 $step 0] 0] $m7_grid]
        && [on_grid [lindex [landing $orientation $m5_pin 0 $step 0] 0] $m5_grid]} {
      set shift $step
      break
    }
  }
  set shifts($orientation) $shift
  if {$shift eq ""} {
    puts "read-back: no x puts a copy in $orientation with its openings and M5 pins on chip tracks"
  } else {
    puts [format "read-back: a copy in %s stands on the tracks at x = %.3f um plus a multiple of %.3f um" \
      $orientation [expr {$shift / 1000.0}] [expr {$common / 1000.0}]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master || ![$inst isPlaced]} {
    error "read-back: [$inst getName] is not a placed copy of the block"
  }
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  set x [expr {[$box xMin] + ($shifts($orientation) - [$box xMin]) % $common}]
  set y [$box yMin]
  while {![on_grid [lindex [landing $orientation 0 $m4_pin $x $y] 1] $m4_grid]} {
    incr y
  }
  lassign [$inst getLocation] location_x location_y
  $inst setLocation [expr {$location_x + $x - [$box xMin]}] [expr {$location_y + $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# Count the chip's tracks that run free over each copy, and the pins off the tracks
# A track is free where a minimum-width wire, with the spacing that the blockages' design-rule width
# asks, fits in an opening over the copy's whole height.
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set half [expr {[$m7 getWidth] / 2}]
set rule_width [lindex [lindex $strips 0] 2]
if {$rule_width <= 0} {
  set rule_width [expr {[lindex [lindex $strips 1] 1] - [lindex [lindex $strips 1] 0]}]
}
set clearance [expr {$half + [$m7 getSpacing [expr {max($rule_width, [$m7 getWidth])}] $height]}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set free 0
  foreach opening $openings {
    lassign $opening opening_left opening_right
    lassign [lsort -integer [list [lindex [landing $orientation $opening_left 0 [$box xMin] 0] 0] \
      [lindex [landing $orientation $opening_right 0 [$box xMin] 0] 0]]] left right
    set lowest [expr {max($left + $clearance, [$box xMin])}]
    set index [lsearch -integer -sorted -bisect $m7_tracks $lowest]
    set track [lindex $m7_tracks [expr {[lindex $m7_tracks $index] == $lowest ? $index : $index + 1}]]
    if {$track ne "" && $track + $clearance <= $right && $track < [$box xMax]} {
      incr free
    }
  }
  set off_track 0
  foreach centre $centres {
    lassign $centre layer x y
    lassign [landing $orientation $x $y [$box xMin] [$box yMin]] x y
    if {$layer eq "M5" && ![on_grid $x $m5_grid] || $layer eq "M4" && ![on_grid $y $m4_grid]
        || $layer eq "M7" && ![on_grid $x $m7_grid]} {
      incr off_track
    }
  }
  puts [format "read-back: %s in %s at (%.3f %.3f), %d of %d openings carry a free chip track, %d pin shapes off the tracks" \
    [$inst getName] $orientation [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] $free [llength $openings] $off_track]
  if {$free != [llength $openings] || $off_track > 0} {
    error "read-back: [$inst getName] leaves a reserved track without a free chip track or a pin off the tracks"
  }
}

# Route across the copies and into them
# One net runs on M7 over both copies of the left column, and two nets reach a west and a south pin of the
# lower copy from the die's edge.
proc add_pin {net name layer x_min y_min x_max y_max} {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INPUT
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x_min $y_min $x_max $y_max
  $pin setPlacementStatus FIRM
}
set lower [$block findInst u_rob_0]
set box [$lower getBBox]
set opening [lindex $openings [expr {[llength $openings] / 2}]]
set track_x [lindex [landing R0 [expr {([lindex $opening 0] + [lindex $opening 1]) / 2}] 0 [$box xMin] 0] 0]
set wire_half [expr {[$m7 getWidth] / 2}]
set crossing [odb::dbNet_create $block reserved_track]
add_pin $crossing reserved_track_south $m7 [expr {$track_x - $wire_half}] 0 [expr {$track_x + $wire_half}] 200
add_pin $crossing reserved_track_north $m7 [expr {$track_x - $wire_half}] [expr {$die_height - 200}] \
  [expr {$track_x + $wire_half}] $die_height
foreach {name layer} [list $west_pin $m4 $south_pin $m5] {
  set iterm [$lower findITerm $name]
  lassign [$iterm getAvgXY] found x y
  set net [odb::dbNet_create $block top_$name]
  set half [expr {[$layer getWidth] / 2}]
  if {$layer eq $m4} {
    add_pin $net top_$name $layer 0 [expr {$y - $half}] 200 [expr {$y + $half}]
  } else {
    add_pin $net top_$name $layer [expr {$x - $half}] 0 [expr {$x + $half}] 200
  }
  $iterm connect $net
}
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $::env(VIEW_TOP_DRC)
set violations [detailed_route_num_drvs]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "read-back: the router left [$net getName] unrouted"
  }
  set layers {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        dict incr layers [[$shape getTechLayer] getName] [$shape getLength]
      }
    }
  }
  set lengths([$net getName]) $layers
  puts "read-back: [$net getName] routed, [join [lmap {layer length} $layers {format "%.1f um on %s" [expr {$length / 1000.0}] $layer}] {, }]"
}
write_def [file rootname $top_def]_routed.def
puts "read-back: $violations routing violations"
if {$violations > 0} {
  error "read-back: the router left $violations violations at the block"
}
if {[dict keys $lengths(reserved_track)] ne "M7" || [dict get $lengths(reserved_track) M7] < $die_height - 400} {
  error "read-back: the net over the reserved track did not run straight on M7"
}
