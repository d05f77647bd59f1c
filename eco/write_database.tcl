# Revision 2 database, netlist and parasitics

foreach file $::env(REV2_LEF_FILES) {
  read_lef $file
}
foreach file $::env(CHECK_LIB_FILES) {
  read_liberty $file
}
read_def $::env(REV2_DEF_IN)

# Make the reserved M7 tracks again
# The release keeps them as obstructions in its database, which the DEF does not carry, and the views'
# abstract leaves them open.
source [file join [file dirname [info script]] .. flow yield_rules.tcl]

# Write the database and the netlist without physical cells
write_db $::env(REV2_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(REV2_NETLIST)

# Extract the routed wiring
# ASAP7 has one set of extraction rules, so one file serves both corners.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file join [file dirname [info script]] .. flow final_prepare.tcl]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(REV2_SPEF)
