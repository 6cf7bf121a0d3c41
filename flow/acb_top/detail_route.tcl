# Top detailed routing

source flow/acb_top/setup.tcl
open_stage 5_1_global_route
set_routing_layers -signal M2-M7 -clock M5-M7

# Route on the guides
# The router stops after 20 rounds, so that a few stubborn markers cannot hold the run for an hour, and any that
# remain are counted below.
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -output_maze $build/logs/5_2_route_maze.log \
    -droute_end_iter 20 -verbose 1

# Count the router's remaining violations
set markers 0
set channel [open $build/reports/5_2_route_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $channel

# Check antennas and open nets
# ASAP7's technology LEF has no antenna rules and the kit has no diode, so the check stands in for a repair.
set antennas [check_antennas -report_file $build/reports/5_2_antennas.txt]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}

set channel [open $build/reports/5_2_route.txt w]
foreach line [list "report: 5_2_route drc_markers $markers" "report: 5_2_route antenna_violations $antennas" \
                  "report: 5_2_route unrouted_nets $unrouted"] {
    puts $line
    puts $channel $line
}
close $channel
save_stage 5_2_route
