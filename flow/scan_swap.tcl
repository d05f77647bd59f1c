# Alkaid-ROB scan flip-flops

# Swap every DFFHQN for the SDFH of the same drive and threshold voltage, keeping its name and nets.
# The reset synchronizers keep their cells: they are asynchronous flip-flops (DFFASRHQN), and no scan
# flip-flop has an asynchronous set or reset. SI is tied to the flip-flop's own QN until the chains are
# stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan_en has no net"
}

set plain {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(L|R|SL)$} $master]} {
    lappend plain $inst
  } elseif {[string match DFF* $master]} {
    incr kept
  }
}

set swapped 0
foreach inst $plain {
  set name [$inst getName]
  regexp {^DFFHQN(x[0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt
  set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan swap: $swapped flip-flops now SDFH, $kept asynchronous flip-flops kept"
