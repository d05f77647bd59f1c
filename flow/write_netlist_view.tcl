# Alkaid-ROB netlist and parasitics views

foreach file $::env(VIEW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(VIEW_DB)

# Write the netlist without physical cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEW_NETLIST)

# Extract the routed wiring
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
