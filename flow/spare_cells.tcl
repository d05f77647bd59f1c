# Alkaid-ROB spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Skip a database that has its spares
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts "spare cells: already placed"
    return
  }
}

# Read the cluster
# SPARE_CLUSTER lists each cell function with its count. All spares are LVT, as the flip-flops are.
set cluster {}
foreach {function count} $::env(SPARE_CLUSTER) {
  set master [$db findMaster ${function}_ASAP7_75t_$::env(SPARE_VT)]
  if {$master eq "NULL"} {
    error "spare cells: no master for $function"
  }
  lappend cluster [list [string tolower $function] $master $count]
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$::env(SPARE_VT)]

# Measure a cluster
# The cells stand in SPARE_CLUSTER_ROWS rows, each padded cell with its free site on both sides, and a
# few sites to spare for the packing.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
proc padded_width {master site_width} {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  expr {[$master getWidth] + ($signals >= 5 ? 2 * $site_width : 0)}
}
proc cluster_size {cluster tie_master site_width} {
  set padded_sites 0
  set inputs 0
  foreach entry $cluster {
    lassign $entry function master count
    incr padded_sites [expr {[padded_width $master $site_width] / $site_width * $count}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
        incr inputs $count
      }
    }
  }
  set ties [expr {($inputs + $::env(SPARE_TIE_FANOUT) - 1) / $::env(SPARE_TIE_FANOUT)}]
  incr padded_sites [expr {$ties * [$tie_master getWidth] / $site_width}]
  set rows $::env(SPARE_CLUSTER_ROWS)
  list $inputs $ties [expr {($padded_sites + $rows - 1) / $rows + 8}]
}
lassign [cluster_size $cluster $tie_master $site_width] inputs ties cluster_sites
set cluster_rows $::env(SPARE_CLUSTER_ROWS)
set cluster_width [expr {$cluster_sites * $site_width}]
set cluster_height [expr {$cluster_rows * $row_height}]
puts "spare cells: a cluster holds $inputs tied inputs on $ties tie cells, $cluster_sites sites by $cluster_rows rows"

# Read the extra cells near the named block
# SPARE_NEAR_EXTRA adds its cells to the SPARE_NEAR_CLUSTERS clusters nearest the mean place of
# SPARE_NEAR_BLOCK's cells. Every cluster is alike while SPARE_NEAR_BLOCK is empty or unset.
set near_block ""
if {[info exists ::env(SPARE_NEAR_BLOCK)]} {
  set near_block [string trim $::env(SPARE_NEAR_BLOCK)]
}
set near_cluster $cluster
set near_width $cluster_width
set near_ties $ties
if {$near_block ne ""} {
  foreach key {SPARE_NEAR_CLUSTERS SPARE_NEAR_EXTRA} {
    if {![info exists ::env($key)] || [string trim $::env($key)] eq ""} {
      error "spare cells: SPARE_NEAR_BLOCK is set, but $key is not"
    }
  }
  set near_count $::env(SPARE_NEAR_CLUSTERS)
  if {![string is integer -strict $near_count] || $near_count < 1
      || $near_count > $::env(SPARE_COLUMNS) * $::env(SPARE_ROWS)} {
    error "spare cells: SPARE_NEAR_CLUSTERS is $near_count, not a count of clusters"
  }
  foreach {function count} $::env(SPARE_NEAR_EXTRA) {
    set master [$db findMaster ${function}_ASAP7_75t_$::env(SPARE_VT)]
    if {$master eq "NULL"} {
      error "spare cells: no master for $function"
    }
    set position [lsearch -index 0 $near_cluster [string tolower $function]]
    if {$position < 0} {
      lappend near_cluster [list [string tolower $function] $master $count]
    } else {
      lset near_cluster $position 2 [expr {[lindex $near_cluster $position 2] + $count}]
    }
  }
  lassign [cluster_size $near_cluster $tie_master $site_width] near_inputs near_ties near_sites
  set near_width [expr {$near_sites * $site_width}]
  puts "spare cells: a cluster near $near_block holds $near_inputs tied inputs on $near_ties tie cells,\
    $near_sites sites by $cluster_rows rows"

  # Find the mean place of the block
  set block_x 0.0
  set block_y 0.0
  set block_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $near_block. $name] != 0 && [string first $near_block/ $name] != 0} continue
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set block_x [expr {$block_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set block_y [expr {$block_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr block_cells
  }
  if {$block_cells == 0} {
    error "spare cells: $near_block has no placed cells"
  }
  set block_x [expr {$block_x / $block_cells}]
  set block_y [expr {$block_y / $block_cells}]
  puts [format "spare cells: %s has %d placed cells around %.2f %.2f um" $near_block $block_cells \
    [expr {$block_x / $dbu}] [expr {$block_y / $dbu}]]
}

# Collect the keep-outs
# Every macro with its halo stays free of spares, and so does every cluster once placed, with SPARE_CLEARANCE
# around it. On a side that carries the macro's signal pins the keep-out reaches SPARE_PIN_CLEARANCE further,
# because the macros' address, data and hold buffers stand there and the tightest paths end on those pins.
set clearance [expr {round($::env(SPARE_CLEARANCE) * $dbu)}]
set pin_clearance [expr {round($::env(SPARE_PIN_CLEARANCE) * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set pin_sides {west 0 south 0 east 0 north 0}
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    incr pins
    if {[$pin xMin] - [$box xMin] < $dbu} { dict incr pin_sides west }
    if {[$box xMax] - [$pin xMax] < $dbu} { dict incr pin_sides east }
    if {[$pin yMin] - [$box yMin] < $dbu} { dict incr pin_sides south }
    if {[$box yMax] - [$pin yMax] < $dbu} { dict incr pin_sides north }
  }
  set reach {}
  foreach side {west south east north} {
    set crowded [expr {[dict get $pin_sides $side] > $pins / 4}]
    dict set reach $side [expr {$halo + ($crowded ? $pin_clearance : 0)}]
  }
  lappend keep_outs [list [expr {[$box xMin] - [dict get $reach west]}] [expr {[$box yMin] - [dict get $reach south]}] \
    [expr {[$box xMax] + [dict get $reach east]}] [expr {[$box yMax] + [dict get $reach north]}]]
}

proc cluster_fits {x y width height keep_outs} {
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return 0
    }
  }
  return 1
}

# Place the clusters on a grid
# Each cluster goes to the free place on the row and site grid nearest the centre of its grid cell. Grid
# cells over the SRAM columns send their clusters to the channels between them.
set row_ys {}
foreach row [$block getRows] {
  lappend row_ys [lindex [$row getOrigin] 1]
}
set row_ys [lsort -integer -unique $row_ys]
set row_x0 [lindex [[lindex [$block getRows] 0] getOrigin] 0]
set columns $::env(SPARE_COLUMNS)
set grid_rows $::env(SPARE_ROWS)
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
set search [expr {round($::env(SPARE_SEARCH) * $dbu)}]

# Choose the clusters nearest the block
# Each cluster is judged by the centre of its grid cell, and distances run along the axes. Its placed centre
# would change as the near clusters widen and move their neighbours.
set near {}
if {$near_block ne ""} {
  set distances {}
  for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {[$core xMin] + ($i + 0.5) * $pitch_x}]
      set y [expr {[$core yMin] + ($j + 0.5) * $pitch_y}]
      lappend distances [list [expr {$j * $columns + $i}] [expr {abs($x - $block_x) + abs($y - $block_y)}]]
    }
  }
  set distances [lsort -real -index 1 $distances]
  set near [lmap entry [lrange $distances 0 $near_count-1] {lindex $entry 0}]
  foreach entry [lrange $distances 0 $near_count] {
    lassign $entry index distance
    puts [format "spare cells: grid cell of cluster %d stands %.2f um from %s%s" $index [expr {$distance / $dbu}] \
      $near_block [expr {$index in $near ? ", extra cells" : ""}]]
  }
}

# Place each cluster
set places {}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set width [expr {($j * $columns + $i) in $near ? $near_width : $cluster_width}]
    set target_x [expr {[$core xMin] + ($i + 0.5) * $pitch_x - $width / 2.0}]
    set target_y [expr {[$core yMin] + ($j + 0.5) * $pitch_y - $cluster_height / 2.0}]
    set best {}
    set step [expr {2 * $site_width}]
    set centre_x [expr {$row_x0 + $site_width * round(($target_x - $row_x0) / $site_width)}]
    foreach y $row_ys {
      if {abs($y - $target_y) > $search} continue
      if {$y + $cluster_height > [$core yMax]} continue
      for {set offset 0} {$offset <= $search} {incr offset $step} {
        set found 0
        foreach x [list [expr {$centre_x + $offset}] [expr {$centre_x - $offset}]] {
          if {$x < [$core xMin] || $x + $width > [$core xMax]} continue
          if {![cluster_fits $x $y $width $cluster_height $keep_outs]} continue
          set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
          }
          set found 1
          break
        }
        if {$found} break
      }
    }
    if {$best eq ""} {
      error "spare cells: no free place within $::env(SPARE_SEARCH) um of grid cell $i $j"
    }
    lassign $best distance x y
    lappend places [list $x $y $width]
    lappend keep_outs [list [expr {$x - $clearance}] [expr {$y - $clearance}] \
      [expr {$x + $width + $clearance}] [expr {$y + $cluster_height + $clearance}]]
  }
}

# Find the clock of the spare flip-flops
# Spare flip-flops hang on the core_clk root net, so the tree builder gives them a leaf like any register.
set clock_net [$block findNet core_clk]
if {$clock_net eq "NULL"} {
  error "spare cells: core_clk has no net"
}

# Create the clusters
# Every input is tied low, outputs stay open, and every cell and tie net is kept from optimization. The
# flip-flops are kept once the tree stands, because the tree builder stops on a kept sink.
set index 0
set created 0
foreach place $places {
  lassign $place x0 y0 width
  set members $cluster
  set member_ties $ties
  if {$index in $near} {
    set members $near_cluster
    set member_ties $near_ties
  }
  set x $x0
  set y $y0
  set line 0
  set cells {}
  set tie_nets {}
  set tie_loads 0
  for {set t 0} {$t < $member_ties} {incr t} {
    set tie [odb::dbInst_create $block $tie_master spare_${index}_tie_$t]
    set net [odb::dbNet_create $block spare_${index}_low_$t]
    [$tie findITerm L] connect $net
    $tie setDoNotTouch 1
    lappend tie_nets $net
    lappend cells $tie
    incr created
  }
  foreach entry $members {
    lassign $entry function master count
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${index}_${function}_$n]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
          continue
        }
        $iterm connect [lindex $tie_nets [expr {$tie_loads / $::env(SPARE_TIE_FANOUT)}]]
        incr tie_loads
      }
      if {![string match dff* $function]} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
      incr created
    }
  }

  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  # Lay the cells out in rows at the cluster's place
  foreach inst $cells {
    set cell_width [padded_width [$inst getMaster] $site_width]
    if {$x + $cell_width > $x0 + $width} {
      set x $x0
      incr y $row_height
    }
    set pad [expr {($cell_width - [[$inst getMaster] getWidth]) / 2}]
    $inst setLocation [expr {$x + $pad}] $y
    $inst setPlacementStatus PLACED
    incr x $cell_width
  }
  if {$y >= $y0 + $cluster_height} {
    error "spare cells: cluster $index does not fit in $cluster_rows rows"
  }
  incr index
}
global_connect
puts [format "spare cells: %d cells in %d clusters, grid %d by %d, pitch %.2f by %.2f um" $created $index \
  $columns $grid_rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
