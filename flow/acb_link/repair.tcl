# Link partition repair at placement

# Read the scan stitch database
source flow/acb_link/settings.tcl
source flow/common/liberty.tcl
source flow/common/report.tcl
read_db $build/3_2_scan_stitch.odb
source flow/common/cells.tcl
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Buffer the ports
# Every switching port gets its own buffer, so the top sees one small load and one driver at each pin.
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout, then setup
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Connect the supplies of new cells
global_connect

# Report and save the stage
report_stage 3_3_repair
write_db $build/3_3_repair.odb
