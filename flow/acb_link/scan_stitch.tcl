# Link partition scan chains

# Read the global placement database
source flow/acb_link/settings.tcl
source flow/common/liberty.tcl
source flow/common/report.tcl
source flow/common/scan.tcl
read_db $build/3_1_global_place.odb
source flow/common/cells.tcl

# Stitch the chains by place
scan_stitch $scan_chains $sync_first_stage $scan_band

# Read the constraints on the chains
read_sdc $sdc_file

# Report and save the stage
report_stage 3_2_scan_stitch
write_db $build/3_2_scan_stitch.odb
