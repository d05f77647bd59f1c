# Spare clusters near a block

# Add the spares to the resized placement
# Detailed placement is left out, because the spare report reads places and connections, not overlaps.
read_db $::env(STAGE_DB)
source flow/spare_cells.tcl

# Write the layout for the report
write_def $::env(CASE_DEF)
