# Alkaid-ROB spare cell edits on the release layout

foreach lef $::env(ECO_LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]

# Note every cell's master and place
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Note every net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN [$bterm getName]"
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

proc find_iterm {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "edit list names no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "cell $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  return $iterm
}

# Read the edit list line by line
# Each line is taken as a list rather than sourced, so that a name keeps its backslashes in braces and
# the $ of a register name is never read as a variable.
set disconnects 0
set connects 0
set created {}
set channel [open $::env(ECO_EDITS)]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![string is list $line]} {
    error "line $line_number of $::env(ECO_EDITS) is no list of words: $line"
  }
  set words $line
  set command [lindex $words 0]
  if {$command eq "eco_disconnect" && [llength $words] == 3} {
    set iterm [find_iterm [lindex $words 1] [lindex $words 2]]
    if {[$iterm getNet] eq "NULL"} {
      error "line $line_number: [lindex $words 1] [lindex $words 2] is on no net"
    }
    $iterm disconnect
    incr disconnects
  } elseif {$command eq "eco_connect" && [llength $words] == 4} {
    set iterm [find_iterm [lindex $words 1] [lindex $words 2]]
    set net_name [lindex $words 3]
    if {[$iterm getNet] ne "NULL"} {
      error "line $line_number: [lindex $words 1] [lindex $words 2] is still on [[$iterm getNet] getName]; disconnect it first"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
      lappend created $net_name
    } elseif {[$net isSpecial]} {
      error "line $line_number: $net_name is a supply net"
    }
    $iterm connect $net
    incr connects
  } else {
    error "line $line_number of $::env(ECO_EDITS) is no edit: $line"
  }
}
close $channel
puts "apply edits: $disconnects pins disconnected, $connects connected, [llength $created] nets created"

# Refuse any change of cells
set cells_after {}
foreach inst [$block getInsts] {
  dict set cells_after [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$cells_after ne $cells_before} {
  error "the edits changed cells, which a metal-only change must not do"
}

# List the touched nets
# A net that only gained pins is marked so, because its wiring can stay and grow a branch.
set gained 0
set lost 0
set channel [open $::env(ECO_NETS) w]
foreach net [$block getNets] {
  set name [$net getName]
  set after [net_pins $net]
  if {![dict exists $pins_before $name]} {
    set kind new
  } else {
    set before [dict get $pins_before $name]
    if {$after eq $before} continue
    set kind gained
    foreach pin $before {
      if {$pin ni $after} {
        set kind lost
        break
      }
    }
  }
  if {$kind eq "gained"} {
    incr gained
  } elseif {$kind eq "lost"} {
    incr lost
  }
  puts $channel "$name $kind [llength $after]"
}
close $channel
puts "apply edits: [expr {[llength $created] + $gained + $lost}] nets touched ([llength $created] new, $gained only gained pins, $lost lost pins)"
puts "apply edits: [dict size $cells_after] cells, none added, removed, moved or resized"

write_def $::env(ECO_DEF_OUT)
