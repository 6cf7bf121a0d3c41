# Link partition detailed routing

# Read the global route database, whose guides it holds
source flow/acb_link/settings.tcl
source flow/common/liberty.tcl
source flow/common/report.tcl
read_db $build/5_1_global_route.odb
source flow/common/cells.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the guides' M2 to M5, reaching the cells' M1 pins by access vias only
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -output_maze $build/logs/5_2_route_maze.log \
    -droute_end_iter $route_iterations -verbose 1

# Count the router's remaining violations
set markers [route_markers $build/reports/5_2_route_drc.rpt]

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

# Report and save the stage
set channel [open $build/reports/5_2_route.txt w]
foreach line [list "report: 5_2_route drc_markers $markers" "report: 5_2_route antenna_violations $antennas" \
                  "report: 5_2_route unrouted_nets $unrouted"] {
    puts $line
    puts $channel $line
}
close $channel
write_db $build/5_2_route.odb
