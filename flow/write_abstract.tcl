# Alkaid-ROB abstract view

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]

# Add the M8 straps to the supply pins
# The grid made its pins on M9 alone. The M8 straps join the M9 ones by vias inside the block, so they go
# into the same port, and the chip can land its grid on either layer.
set m9 [$tech findLayer M9]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set straps($name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ni [list $m8 $m9]} continue
      lappend straps($name) [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box getTechLayer] eq $m8} {
        odb::dbBox_create $pin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  set added [llength [lsearch -all -index 0 $straps($name) $m8]]
  if {$added == 0} {
    error "abstract: $name has no M8 strap"
  }
  puts "abstract: $added M8 straps added to the $name pin"
}

# Find the openings on M7
# Each reserved track is an M7 obstruction one wire wide, made by the yield rules. The opening left in
# the abstract is that width plus the layer's spacing on each side, so that a minimum-width wire of the
# chip fits on the track.
set width [$m7 getWidth]
set spacing [$m7 getSpacing]
set openings {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  lappend openings [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
}
set openings [lsort -integer -index 0 $openings]
if {[llength $openings] == 0} {
  error "abstract: the database has no reserved M7 track"
}
puts "abstract: [llength $openings] reserved M7 tracks"

# Check every M7 shape against the openings, and M8 and M9 for shapes besides the supply straps
# A shape wider than one wire needs the wide spacing of the layer, so its own reach is taken. A via's
# landing on M8 or M9 must lie inside a strap of its net.
set centres [lmap opening $openings { expr {([lindex $opening 0] + [lindex $opening 1]) / 2} }]
set crowded {}
set foreign {}
proc check_m7_box {x_min x_max length} {
  global centres crowded m7 width dbu
  set reach [expr {$width / 2 + [$m7 getSpacing [expr {max($x_max - $x_min, $width)}] $length]}]
  set index [lsearch -integer -sorted -bisect $centres $x_min]
  foreach centre [lrange $centres [expr {max($index, 0)}] [expr {$index + 1}]] {
    if {$x_min < $centre + $reach && $x_max > $centre - $reach} {
      lappend crowded [format "%.3f-%.3f" [expr {$x_min / double($dbu)}] [expr {$x_max / double($dbu)}]]
    }
  }
}
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $m7} continue
          check_m7_box [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] [$box getDY]
          incr shapes
        }
      } elseif {[$shape getTechLayer] eq $m7} {
        check_m7_box [$shape xMin] [$shape xMax] [$shape getDY]
        incr shapes
      } elseif {[$shape getTechLayer] in [list $m8 $m9]} {
        lappend foreign [$net getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          set x_min [expr {$x + [$via_box xMin]}]
          set x_max [expr {$x + [$via_box xMax]}]
          if {$layer eq $m7} {
            check_m7_box $x_min $x_max [$via_box getDY]
            incr shapes
          } elseif {$layer in [list $m8 $m9]} {
            set y_min [expr {$y + [$via_box yMin]}]
            set y_max [expr {$y + [$via_box yMax]}]
            set inside 0
            if {[info exists straps([$net getName])]} {
              foreach strap $straps([$net getName]) {
                lassign $strap strap_layer strap_x_min strap_y_min strap_x_max strap_y_max
                if {$strap_layer eq $layer && $x_min >= $strap_x_min && $x_max <= $strap_x_max
                    && $y_min >= $strap_y_min && $y_max <= $strap_y_max} {
                  set inside 1
                  break
                }
              }
            }
            if {!$inside} {
              lappend foreign [$net getName]
            }
          }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        check_m7_box [$box xMin] [$box xMax] [$box getDY]
        incr shapes
      } elseif {[$box getTechLayer] in [list $m8 $m9] && ![info exists straps([$net getName])]} {
        lappend foreign [$net getName]
      }
    }
  }
}
foreach inst [$block getInsts] {
  foreach box [[$inst getMaster] getObstructions] {
    if {[$box getTechLayer] eq $m7} {
      error "abstract: [$inst getName] has M7 inside its master, which this script does not place"
    }
  }
}
if {[llength $crowded] > 0} {
  error "abstract: [llength $crowded] M7 shapes reach into a reserved track's opening, the first at x [lrange $crowded 0 4] um"
}
if {[llength $foreign] > 0} {
  error "abstract: M8 or M9 shapes outside the supply straps, on [lsort -unique $foreign]"
}
puts "abstract: $shapes M7 shapes keep clear of the openings, and M8 and M9 hold the supply straps alone"

# Write the abstract
# Every layer that holds shapes is blocked over the whole die, which hides the block's own wiring.
set raw $::env(VIEW_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw

# Open the reserved tracks, free M8 and M9
# The writer blocks M7 whole. Its rectangle is replaced by the strips between the openings. Each strip
# carries a design-rule width of one wire, because its own width would ask a wire on a reserved track for
# the wide spacing, while the block's real M7 shapes keep the spacing that they need (checked above). M8
# and M9 hold nothing but the supply pins, which the chip must reach, so their blockages go.
set strips {}
set left [$die xMin]
foreach opening $openings {
  lassign $opening opening_left opening_right
  if {$opening_left > $left} {
    lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$left / double($dbu)}] \
      [expr {[$die yMin] / double($dbu)}] [expr {$opening_left / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  }
  set left $opening_right
}
if {$left < [$die xMax]} {
  lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$left / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}

set input [open $raw]
set lines [split [read $input] \n]
close $input
set output [open $::env(VIEW_LEF) w]
set in_obstructions 0
set layer ""
set replaced {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
    set layer ""
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer eq "M7"} {
      puts $output [format "    LAYER M7 DESIGNRULEWIDTH %.3f ;" [expr {$width / double($dbu)}]]
      puts $output [join $strips \n]
      lappend replaced M7
      continue
    }
    if {$layer in {M8 M9}} {
      lappend replaced $layer
      continue
    }
  } elseif {$in_obstructions && $layer in {M7 M8 M9}} {
    continue
  }
  puts $output $line
}
close $output
file delete $raw
if {[lsort $replaced] ne {M7 M8 M9}} {
  error "abstract: the writer's blockages on M7, M8 and M9 were not all found, only on $replaced"
}
puts "abstract: M7 blocked in [llength $strips] strips around [llength $openings] openings, M8 and M9 free"
