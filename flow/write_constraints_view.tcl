# Alkaid-ROB constraints view

# Read the routed block at SS
foreach file $::env(VIEW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Resolve the mode's constraints
# The port delays count from the mean clock arrival, which the sign-off command's SDC procedure works out
# on the built tree. Written back by the timer, they name the register clock pin that was chosen, and the
# file no longer sources that procedure.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc $::env(VIEW_SDC)
