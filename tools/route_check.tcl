# Alkaid-ROB rule and wiring check of a routed DEF

foreach lef $::env(CHECK_LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Count the violations without routing
# -check_only is the router's own option: it reports what is there and moves nothing.
detailed_route -check_only -output_drc $::env(CHECK_DRC_REPORT) -verbose 1
set violations 0
if {[file exists $::env(CHECK_DRC_REPORT)]} {
  set channel [open $::env(CHECK_DRC_REPORT)]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}

# Count opens and dead ends by metal alone
set faults [check_wiring -verbose]
puts "route check: $violations violations and $faults wiring faults in $::env(CHECK_DEF)"
if {$violations > 0 || $faults > 0} {
  exit 1
}
