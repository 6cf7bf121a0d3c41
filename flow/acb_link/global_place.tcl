# Link partition global placement

# Read the scan swap database
source flow/acb_link/settings.tcl
source flow/common/liberty.tcl
source flow/common/report.tcl
read_db $build/2_4_scan_swap.odb
source flow/common/cells.tcl
read_sdc $sdc_file

# Place with timing and routing weights
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density

# Connect the supplies of new cells
global_connect

# Report and save the stage
report_stage 3_1_global_place
write_db $build/3_1_global_place.odb
