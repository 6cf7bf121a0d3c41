# Top routed ECO: route the open nets again

# Read the step's routed database
source flow/acb_top/setup.tcl
source flow/acb_top/clocks.tcl
set ::clock_tree_built 1
open_stage 5_2_route
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# Take out the wires of the nets that the gate found open
# The gate lists each open net on a line of its own. Each keeps its global route guides, so the router routes it
# again from scratch on them, around the wires of every other net, which stay as they are.
set names {}
set channel [open $::env(ECO_OPEN_NETS)]
while {[gets $channel line] >= 0} {
    if {[regexp {^eco_check: open (\S+)$} $line match name]} {
        lappend names $name
    }
}
close $channel
if {![llength $names]} {
    error "eco open: no open nets listed in $::env(ECO_OPEN_NETS)"
}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        error "eco open: net $name is not in the database"
    }
    if {![llength [$net getGuides]]} {
        error "eco open: net $name has no global route guide"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco open: took the wires of $name out"
}

# Route them and count the router's markers
detailed_route -output_drc $build/reports/5_3_hold_drc.rpt -droute_end_iter 20 -verbose 1
global_connect
set markers 0
set channel [open $build/reports/5_3_hold_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $channel
save_stage 5_3_hold
puts "report: 5_3_open rerouted_nets [llength $names]"
puts "report: 5_3_open drc_markers $markers"
