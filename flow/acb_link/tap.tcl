# Link partition taps

# Read the floorplan database
source flow/acb_link/settings.tcl
source flow/common/liberty.tcl
source flow/common/report.tcl
read_db $build/2_1_floorplan.odb
source flow/common/cells.tcl
read_sdc $sdc_file

# Insert well taps and end caps
# A tap every 25 um keeps every cell well inside the kit's 30 um reach of a tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Report and save the stage
report_stage 2_2_tap 0
write_db $build/2_2_tap.odb
