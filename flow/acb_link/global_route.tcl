# Link partition global routing

# Read the clock tree database at the slow and fast corners
source flow/acb_link/settings.tcl
set flow_corners $repair_corners
source flow/common/liberty.tcl
source flow/common/report.tcl
read_db $build/4_1_cts.odb
source flow/common/cells.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

# Route on M2 to M5, the clocks on M4 and M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
pin_access
utl::teeStringBegin
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
set routed [utl::teeStringEnd]

# Repair with the routed wires, then route the moved nets again
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt -verbose
set rerouted [utl::teeStringEnd]

# Check the antenna rules on the guides
# ASAP7's technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $build/reports/5_1_antennas.txt

# Connect the supplies of new cells
global_connect

# Report and save the stage, with the usage and overflow of both routes from the router's summary
estimate_parasitics -global_routing
report_stage 5_1_global_route 1 global_routing
set channel [open $build/reports/5_1_global_route.txt a]
foreach {route said} [list first $routed incremental $rerouted] {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+) / +(\d+) / +(\d+)} $said -> usage across along overflow]} {
        error "global route: no congestion summary after the $route route"
    }
    set line "report: 5_1_global_route route $route usage_pct $usage overflow $overflow"
    puts $line
    puts $channel $line
}
close $channel
report_clock_trees 5_1_global_route $clock_budgets
report_worst_paths 5_1_global_route
write_guides $build/5_1_global_route.guide
write_db $build/5_1_global_route.odb
