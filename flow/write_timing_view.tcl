# Alkaid-ROB timing view

# Read one corner
# Each corner gets a session of its own, because with both corners loaded the fast view took the slow
# corner's clock-to-output.
foreach file $::env(VIEW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(VIEW_DB)

# Read the constraints, then the parasitics
# The model's SDC has no set_driving_cell, because the model would count the driving cell into every arc.
# The parasitics come last, because a load set after them is timed wrongly.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# Write the model, then derate its delay arcs and shift the checks of the bounded inputs
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIBERTY).raw
source [file join [file dirname [info script]] adjust_timing_view.tcl]
set shifts [bounded_input_shifts $::env(VIEW_MODEL_SDC) $::env(VIEW_LIBERTY).raw]
adjust_timing_view $::env(VIEW_MODEL_SDC) $::env(VIEW_LIBERTY).raw $::env(VIEW_LIBERTY) $shifts
file delete $::env(VIEW_LIBERTY).raw
