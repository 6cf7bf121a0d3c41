# Link partition detailed placement

# Read the repair database
source flow/acb_link/settings.tcl
source flow/common/liberty.tcl
source flow/common/report.tcl
read_db $build/3_3_repair.odb
source flow/common/cells.tcl
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# Legalize and check the rows
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of new cells
global_connect

# Report and save the stage
report_stage 3_4_detail_place
report_worst_paths 3_4_detail_place
write_db $build/3_4_detail_place.odb
