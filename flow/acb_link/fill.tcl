# Link partition fill

# Read the routed database with its tie cells
source flow/acb_link/settings.tcl
source flow/common/liberty.tcl
source flow/common/report.tcl
read_db $build/5_4_ties.odb
source flow/common/cells.tcl

# Fill every gap in the rows
# Decap cells go first, and the half-site filler closes what is left.
filler_placement $fill_cells
check_placement -verbose
global_connect

# Report and save the stage
report_stage 5_5_fill 0
write_db $build/5_5_fill.odb
