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

# Worst setup slack of each budget class of the plan
set classes {
  "ingress input to register" {-from {in*_valid in*_desc*}} ports
  "register to in_ready" {-to {in*_ready}} ports
  "out_ready to register" {-from {out_ready}} ports
  "register to out_valid and out_desc" {-to {out_valid out_desc*}} ports
  "slot SRAM read" {-from {u_slot_bank_*.u_sram_*.u_macro}} cells
  "context update" {-to {u_lane_*.u_context_*.u_macro/wdata_in*}} pins
  "group update" {-to {u_order.u_group_*.u_macro/wdata_in*}} pins
}
# The byte count stands in bits 276 to 294 of an output buffer entry.
set byte_count_pins {}
for {set bit 276} {$bit <= 294} {incr bit} {
  lappend byte_count_pins "u_release.output_entry*entry?$bit?*/D"
}
lappend classes "release byte count" [list -to $byte_count_pins] pins
set output [open $::env(REPORT_FILE) a]
puts $output "\nWorst setup slack by budget class"
foreach {name option kind} $classes {
  set direction [lindex $option 0]
  set objects [switch $kind {
    ports {get_ports [lindex $option 1]}
    cells {get_cells [lindex $option 1]}
    pins {get_pins [lindex $option 1]}
  }]
  set paths [find_timing_paths -path_delay max $direction $objects -group_path_count 1]
  if {[llength $paths] == 0} {
    error "paths: no path for class $name"
  }
  set path [lindex $paths 0]
  puts $output [format "class %-36s slack %7.1f ps  to %s" $name [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $output
