# Alkaid-ROB hold delay on input ports

# Delay each input port that misses hold once, ahead of its fanout
# An ingress bit reaches the same bit of all six FIFO entries, and the repair would buffer each entry on
# its own. Delay cells between the port and its first cell serve them all. Each pass adds one cell to
# every port still under PORT_HOLD_TARGET at FF that keeps PORT_SETUP_FLOOR of setup slack at SS.
set delay_cell [lindex [get_lib_cells */$::env(PORT_HOLD_CELL)] 0]
set inserted 0
set delayed {}
for {set pass 0} {$pass < 4} {incr pass} {
  set added 0
  foreach port [get_ports {in*_valid in*_desc[*] out_ready scan_in[*]}] {
    if {[get_property $port slack_min] >= $::env(PORT_HOLD_TARGET)} continue
    if {[get_property $port slack_max] < $::env(PORT_SETUP_FLOOR)} continue
    set tag [string map {[ _ ] ""} [get_full_name $port]]
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $port] \
      -buffer_name port_hold_${tag}_$pass -net_name port_hold_${tag}_$pass
    dict set delayed $tag 1
    incr added
  }
  estimate_parasitics -placement
  incr inserted $added
  if {$added == 0} break
}
puts "port hold: $inserted [get_full_name $delay_cell] cells on [dict size $delayed] input ports"
