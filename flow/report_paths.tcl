# Alkaid-ROB worst paths

# Read the stage at the slow corner
foreach file $::env(CHECK_LIB_FILES) {
  read_liberty $file
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Read the extracted parasitics, or estimate them from placement
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# List the worst endpoints, then the worst paths in full
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 40}]
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format end > $::env(REPORT_FILE)
report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORT_FILE)
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORT_FILE)
puts "paths: written to $::env(REPORT_FILE)"
