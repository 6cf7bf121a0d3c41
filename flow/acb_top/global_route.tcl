# Top global routing

source flow/acb_top/setup.tcl
source flow/acb_top/clocks.tcl
set ::clock_tree_built 1
open_stage 4_2_cts_repair
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -resistance 0.0075 -capacitance 0.185

# Route on M2 to M7, the clock nets that drive no register on M6 and M7
# The router keeps 15% of every layer's tracks free for the detailed router. The top's wiring uses about a fifth of
# the tracks overall, and a quarter held back overflowed at link 3's SRAM in the first run.
set_global_routing_layer_adjustment M2-M7 0.15
pin_access
utl::teeStringBegin
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
set routed [utl::teeStringEnd]

# Repair with the routed wires, then route the changed nets again
# The router follows the repair's changes only from -start_incremental on. In the run before, the repairs came ahead
# of it; the incremental route then routed 30,000 nets anew, and setup fell from +5.6 ps after the repair to
# -79.7 ps.
estimate_parasitics -global_routing
set block [ord::get_db_block]
set before_places {}
foreach inst [$block getInsts] {
    dict set before_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# Repair slew and capacitance 20% under the kit's limits
# The routed wires come out slower than the global routes' estimate. In a trial on early partition views, the
# extracted slews were a median 1.08 times the global routes' figures, a tenth of them over 1.24 times and up to 1.44
# times, and of the 130 pins over 320 ps after detailed routing, 113 had been inside the limit on the global routes.
# At 20% under it, 16 would have been missed.
repair_design -slew_margin 20 -cap_margin 20

# Hold was repaired with the tree, so this round adds buffers only for the routed wires, with the same delay cells
# and setup margin as there.
repair_timing -setup -setup_margin 5 -repair_tns 100

# Lock every placed cell while hold repair inserts its buffers
# In run top-15 hold repair printed a placement summary over 48,399 cells, and four nets then kept routes that missed
# their drivers' new places. Locked, no placed cell can move while the buffers go in.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R \
    HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R}]
repair_timing -hold -setup_margin 20 -hold_margin 0 -max_buffer_percent 10
set_dont_use [get_lib_cells {HB*xp67_ASAP7*}]
foreach inst $held {
    $inst setPlacementStatus PLACED
}
# Legalize only the new and resized cells. Unlocked, the legalizer shifted cells all over the top (5,300 um in all)
# to make room for the hold buffers, the incremental route then routed 27,000 nets anew, and setup fell from +6.9 ps
# after the repair to -132.6 ps.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_places $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [dict get $before_places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt -verbose
set rerouted [utl::teeStringEnd]

# Route again the nets whose routes miss a pin
source flow/acb_top/missing_routes.tcl
set missing [missing_routes]
puts "global route: [dict size $missing] nets with a pin off their route"
if {[dict size $missing]} {
    route_missing $missing
    set missing [missing_routes]
    if {[dict size $missing]} {
        error "global route: [dict size $missing] nets still miss a pin: [dict keys $missing]"
    }
}
global_connect

# Check the antenna rules on the guides
# ASAP7's technology LEF has no antenna rules, so this is expected to find nothing.
set antennas [check_antennas -report_file $build/reports/5_1_antennas.txt]

# Report the overflow of both routes from the router's summary
# The netlist and the routes' parasitics go beside the database, for the flat clock check at this stage.
estimate_parasitics -global_routing -spef_file $build/5_1_global_route.spef
write_verilog -remove_cells [flat_physical_masters] $build/5_1_global_route.v
set core_registers [core_registers $block]
set link_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "acb_link"} {
        lappend link_pins [list 0 0 [$inst findITerm clk_core]]
    }
}
report_tree 5_1_global_route $core_registers $link_pins [partition_insertion $::env(TOP_LINK_LIB_SLOW)]
report_slack 5_1_global_route
set channel [open $build/reports/5_1_global_route.txt a]
foreach {route said} [list first $routed incremental $rerouted] {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+) / +(\d+) / +(\d+)} $said -> usage across along overflow]} {
        error "global route: no congestion summary after the $route route"
    }
    set line "report: 5_1_global_route route $route usage_pct $usage overflow $overflow"
    puts $line
    puts $channel $line
}
puts $channel "report: 5_1_global_route antenna_violations $antennas"
close $channel

write_guides $build/5_1_global_route.guide
save_stage 5_1_global_route
