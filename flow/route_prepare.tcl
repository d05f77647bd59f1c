# Alkaid-ROB routing preparation

source [file join [file dirname [info script]] yield_rules.tcl]

# Keep clock nets above the leaf buffers on M6 and M7
# The layer range for clock nets binds only nets that reach no register or macro clock pin, so the leaf
# nets route with the signals.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Bind the remaining trunks by the router's own means
if {[info exists ::env(ROUTE_TOOL_TCL)]} {
  source $::env(ROUTE_TOOL_TCL)
}

# Buffer scan_en at its port where the settings name a cell
# The flow's port buffering leaves scan_en out, because the functional constraints hold it at 0, and the
# timing repairs keep one load on the port net. The buffer goes in once the repairs are done, ahead of
# routing, and the hold repair after routing, which reads this script again, finds the port net with the
# buffer alone. Only the layouts whose settings name the cell get the buffer.
set scan_enable [[ord::get_db_block] findNet scan_en]
if {[info exists ::env(SCAN_ENABLE_BUFFER)] && $::env(SCAN_ENABLE_BUFFER) ne ""
    && [llength [$scan_enable getITerms]] > 1} {
  insert_buffer -net scan_en -buffer_cell $::env(SCAN_ENABLE_BUFFER) -buffer_name scan_en_port_buffer \
    -net_name scan_en_buffered
  set port_loads [$scan_enable getITerms]
  if {[llength $port_loads] != 1} {
    error "route prepare: scan_en still drives [llength $port_loads] pins after its buffer went in"
  }
  [[lindex $port_loads 0] getInst] setDoNotTouch 1
  detailed_placement
  puts "route prepare: scan_en buffered at its port by $::env(SCAN_ENABLE_BUFFER)"
}
