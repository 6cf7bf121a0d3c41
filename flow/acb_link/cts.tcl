# Link partition clock trees

# Read the placed database at the slow and fast corners
source flow/acb_link/settings.tcl
set flow_corners $repair_corners
source flow/common/liberty.tcl
source flow/common/report.tcl
read_db $build/3_4_detail_place.odb
source flow/common/cells.tcl
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on the trunk layer
# The platform's clock figure is 51 ohm/um, and M5, which the trunks use, has 19.
set_wire_rc -clock -layer $clock_wire_layer

# Build both trees
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets -apply_ndr $clock_ndr

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement
report_clock_trees 4_1_cts_tree $clock_budgets

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize the repair buffers and connect their supplies
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report and save the stage
report_stage 4_1_cts
report_clock_trees 4_1_cts $clock_budgets
report_worst_paths 4_1_cts
write_db $build/4_1_cts.odb
