# Alkaid-ROB routing of the touched nets alone

foreach lef $::env(ECO_LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layer $::env(ECO_TOP_LAYER)
set start [clock seconds]

# Read the touched nets
# The names keep the DEF's backslashes, so each line is split at blanks, not read as a list.
set touched {}
set channel [open $::env(ECO_NETS)]
while {[gets $channel line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] name kind
  dict set touched $name $kind
}
close $channel

# List a net's shapes, one string each
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lappend shapes "[[$shape getTechVia] getName] [$shape getViaXY]"
    } else {
      lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  return $shapes
}

# Sum a net's wire length by layer and its vias by name
proc add_wiring {totals_name net} {
  upvar $totals_name totals
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      dict incr totals "via [[$shape getTechVia] getName]"
    } else {
      set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
      dict incr totals "wire [[$shape getTechLayer] getName]" $length
    }
  }
}

# Hold every other net as special wiring
# The router moves neighbouring wires to make way, whatever their wire type or dont_touch, so each held
# net becomes a special net with its shapes as special wires, which it never touches.
set held 0
set held_shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special_wire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "route edits: $held nets held with $held_shapes shapes"

# Take the old wiring off the touched nets
# A net that only gained pins keeps its wiring when ECO_KEEP_BRANCHES is 1, so that the router
# only adds the branch to the new pins. A net that lost a pin always loses its wiring, whose stub
# would still touch the freed pin.
set before {}
set shapes_before {}
set kept {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  add_wiring before $net
  lappend shapes_before {*}[wire_shapes $net]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[dict get $touched $name] eq "gained" && $::env(ECO_KEEP_BRANCHES)} {
    dict set kept $name [wire_shapes $net]
    continue
  }
  odb::dbWire_destroy $wire
}
puts "route edits: [dict size $touched] nets to route, [dict size $kept] keeping their wiring"

# Route on the lowest layers
# The router routes a net anew where it has wire above the top layer, so its top layer reaches the
# highest kept wire, while the guides of the new branches stay below the top layer asked for.
set tech [ord::get_db_tech]
set router_top $top_layer
dict for {name shapes} $kept {
  foreach item $shapes {
    set layer [$tech findLayer [lindex $item 0]]
    if {$layer eq "NULL"} {
      set layer [[$tech findVia [lindex $item 0]] getTopLayer]
    }
    if {[$layer getRoutingLevel] > [[$tech findLayer $router_top] getRoutingLevel]} {
      set router_top [$layer getName]
    }
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $router_top \
  -output_drc $::env(ECO_DRC_REPORT) -verbose 1

# Count the violations and the nets left without wiring
set violations 0
if {[file exists $::env(ECO_DRC_REPORT)]} {
  set channel [open $::env(ECO_DRC_REPORT)]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set unrouted {}
set after {}
set shapes_after {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  lappend shapes_after {*}[wire_shapes $net]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
  add_wiring after $net
}

# Tell which kept nets only gained a branch
set branched 0
dict for {name shapes} $kept {
  set now [wire_shapes [$block findNet $name]]
  set missing 0
  foreach item $shapes {
    if {$item ni $now} {
      incr missing
    }
  }
  if {$missing == 0} {
    incr branched
    puts "route edits: $name kept its wiring and gained [expr {[llength $now] - [llength $shapes]}] shapes"
  } else {
    puts "route edits: $name was routed anew ($missing of [llength $shapes] old shapes gone)"
  }
}

# Report the change of wiring by layer
foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
  set old [expr {[dict exists $before $key] ? [dict get $before $key] : 0}]
  set new [expr {[dict exists $after $key] ? [dict get $after $key] : 0}]
  if {[string match "wire *" $key]} {
    puts [format "route edits: %-10s %9.2f um before, %9.2f um after" $key [expr {$old / double($dbu)}] [expr {$new / double($dbu)}]]
  } else {
    puts [format "route edits: %-10s %9d before, %9d after" $key $old $new]
  }
}
# Name the layers on which any shape came or went
# A via counts for its cut layer and both metal layers.
proc shape_layers {item} {
  set tech [ord::get_db_tech]
  set via [$tech findVia [lindex $item 0]]
  if {$via eq "NULL"} {
    return [list [lindex $item 0]]
  }
  set layers {}
  foreach box [$via getBoxes] {
    lappend layers [[$box getTechLayer] getName]
  }
  return $layers
}
set changed {}
set balance {}
foreach item $shapes_before {
  dict incr balance $item -1
}
foreach item $shapes_after {
  dict incr balance $item 1
}
dict for {item count} $balance {
  if {$count != 0} {
    foreach layer [shape_layers $item] {
      dict set changed [[$tech findLayer $layer] getNumber] $layer
    }
  }
}
set changed_layers [lmap number [lsort -integer [dict keys $changed]] {dict get $changed $number}]
puts "route edits: layers changed [llength $changed_layers]: [join $changed_layers { }]"
puts "route edits: rank [llength $changed_layers] [[$tech findLayer $router_top] getRoutingLevel]"
puts "route edits: top layer $top_layer (router $router_top), $violations violations, [llength $unrouted] nets unrouted, [expr {[clock seconds] - $start}] s"
if {$violations > 0 || [llength $unrouted] > 0} {
  puts "route edits: FAIL on $top_layer: unrouted [join $unrouted { }]"
  exit 1
}
write_def $::env(ECO_ROUTED_DEF)
