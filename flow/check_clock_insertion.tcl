# Alkaid-ROB clock insertion against the timing model

# Read the kit's libraries
foreach file $::env(VIEW_LIB_FILES) {
  read_liberty $file
}
puts "read-back: reading the views"

# Time both clocks on the routed netlist
# They are timed in functional mode with the mode's derates and without a driving cell, as the model was
# written. This runs in a session of its own, because the timer kept some delays of these clocks after
# they were deleted and the mode's constraints read.
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(VIEW_SPEF)
create_clock -name core_clk -period $::env(CORE_PERIOD_PS) [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set channel [open $::env(VIEW_MODEL_SDC)]
set derates [regexp -all -inline -line {^\s*set_timing_derate\s.*$} [read $channel]]
close $channel
if {[llength $derates] == 0} {
  error "read-back: $::env(VIEW_MODEL_SDC) sets no derates"
}
foreach line $derates {
  eval $line
}
puts "read-back: views read"

# Compare each clock's earliest and latest register with the model
# The model's clock tree paths are read at the first input slew of their tables, and the netlist's
# latencies on the rising edge, early for the minimum path and late for the maximum.
set channel [open $::env(VIEW_LIBERTY)]
set text [read $channel]
close $channel
foreach clock {core_clk reg_clk} {
  with_output_to_variable report [list report_clock_latency -clock $clock -digits 2]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $report -> early late]} {
    error "read-back: no latency of $clock in the report"
  }
  set start [string first "pin(\"$clock\")" $text]
  set group [string range $text $start [string first "    pin(" $text [expr {$start + 1}]]]
  foreach type {min_clock_tree_path max_clock_tree_path} netlist [list $early $late] {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(\\w+\\) \{\\s*values\\(\"(\[-0-9.\]+)" $group -> model]} {
      error "read-back: no $type table for $clock in $::env(VIEW_LIBERTY)"
    }
    puts [format "read-back: %s %s %.1f ps in the model, %.1f ps on the netlist" $clock $type $model $netlist]
    if {abs($model - $netlist) > 0.5} {
      error "read-back: the model's $type of $clock is not the netlist's"
    }
  }
}
