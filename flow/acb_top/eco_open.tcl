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
# A new detailed route on a routed database can stop on a pin that finds no access point beside the kept wires
# (DRT-1231), on a net that was not taken out: in a trial on run top-10's routed database it stopped so after six
# and eight minutes, on a scan input and then on a data input. Such a net then loses its wires too and the route
# starts again. In that trial the third start met 45 markers within a fifth of the die, since the router takes the
# kept wires as fixed, as in run top-9's trials. So after two stops, or where markers remain, the step takes out every
# signal wire, keeps the guides and routes the whole top again, as a round of the ECO does, which ended with 0 markers
# in every round of runs top-9 and top-10. The route around kept wires stops after six passes: in run top-14's slew
# step it held 24 and then 38 markers from its third pass to its twentieth, some 25 minutes.
proc count_markers {report} {
    set markers 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $channel
    return $markers
}
set routed_names $names
set markers -1
for {set attempt 1} {$attempt <= 2} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $build/reports/5_3_hold_drc.rpt -droute_end_iter 6 -verbose 1
    } error]
    set said [utl::teeStringEnd]
    if {!$failed} {
        set markers [count_markers $build/reports/5_3_hold_drc.rpt]
        puts "eco open: attempt $attempt routed with $markers markers"
        break
    }
    if {![regexp {Pin (\S+) does not have access point} $said match pin]} {
        error "eco open: the route stopped on attempt $attempt: $error"
    }
    if {$attempt == 2} {
        puts "eco open: attempt $attempt stopped on $pin without an access point"
        break
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "eco open: the router names pin $pin, which is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend routed_names [$net getName]
    puts "eco open: attempt $attempt stopped on $pin without an access point; took the wires of [$net getName] out"
}
if {$markers != 0} {
    set routed_names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend routed_names [$net getName]
    }
    puts "eco open: routing every signal net again on its guides"
    detailed_route -output_drc $build/reports/5_3_hold_drc.rpt -droute_end_iter 20 -verbose 1
    set markers [count_markers $build/reports/5_3_hold_drc.rpt]
}
global_connect
save_stage 5_3_hold
puts "report: 5_3_open open_nets [llength $names] rerouted_nets [llength $routed_names]"
puts "report: 5_3_open drc_markers $markers"
