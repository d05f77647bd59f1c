# Paths into the changed and new registers of a metal-only change

# Read the layout at the slow and fast corners with its extracted parasitics
define_corners slow fast
foreach file $::env(CHECK_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_CHECK_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $::env(REV2_DB)
set ::clock_tree_built 1
read_sdc $::env(REV2_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(REV2_SPEF)
read_spef -corner fast $::env(REV2_SPEF)

# Take the spare flip-flops and the changed registers from the spare report and the patch log
set pins {}
set report [open $::env(REV2_SPARES)]
foreach line [split [read $report] "\n"] {
  if {[string match "#*" $line] || [llength $line] < 3} continue
  if {[string match DFF* [lindex $line 1]]} {
    lappend pins [get_pins [lindex $line 2]/D]
  }
}
close $report
set log [open $::env(REV2_PATCH_LOG)]
foreach line [split [read $log] "\n"] {
  if {[regexp {^find_patch: (\S+)/D (= its layout function|has no difference|reads over)} $line -> name]} {
    lappend pins [get_pins [string map {[ \\[ ] \\]} $name]/D]
  }
}
close $log
if {[llength $pins] == 0} {
  error "new paths: no register of the change found"
}
puts "new paths: [llength $pins] register inputs"

# Report the worst path into each
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -to $pins -path_delay $delay -corner $corner -format end -group_path_count 100 -endpoint_path_count 1
    # Take the worst over every clock's group, since the first path found is only its own group's worst
    set slacks {}
    foreach path [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 100 -endpoint_path_count 1] {
      lappend slacks [get_property $path slack]
    }
    set slack [tcl::mathfunc::min {*}$slacks]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts [format "new paths: worst %s slack at %s %.1f ps" $check $corner $slack]
    if {$slack < 0} {
      lappend missed "$check at $corner"
    }
  }
}
if {[info exists missed]} {
  error "new paths: FAIL: [join $missed {, }] missed"
}
puts "new paths: PASS"
