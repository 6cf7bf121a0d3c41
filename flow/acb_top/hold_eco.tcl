# Top hold repair on the routed wires

# Read the routed database at the slow and fast corners
source flow/acb_top/setup.tcl
source flow/acb_top/clocks.tcl
set ::clock_tree_built 1
open_stage 5_2_route
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

# Read the routed wires' parasitics at both corners
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_2_route.spef
}

# Note each net's pins and each cell's place before the repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set before_pins {}
foreach net [$block getNets] {
    dict set before_pins [$net getName] [net_pins $net]
}
set before_places {}
foreach inst [$block getInsts] {
    dict set before_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair setup with the extracted wires
# The global routes left a few tens of ps of setup on long nets of the alignment manager, which sizing and
# buffering mend here on the real wires.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100

# Repair hold with the extracted wires
# The routed wires change hold by a few ps against the global routes. The kit's delay cells are freed for this
# repair alone, as in the clock tree stage, HB4xp67 excepted.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R \
    HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R}]
repair_timing -hold -setup_margin 10 -hold_margin 8 -verbose
set_dont_use [get_lib_cells {HB*xp67_ASAP7*}]

# Legalize only the new and resized cells
# Every other cell is locked, so that its wires stay where the router left them.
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

# Route again every net whose pins changed or whose cells moved
# The router keeps a net's old wire, which would still reach the old pins, so those wires are taken out first.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$changed || ![dict exists $before_places [$inst getName]] ||
            [lindex [dict get $before_places [$inst getName]] 0] ne [$inst getLocation]} {
            set changed 1
            break
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "hold: took the wires of $rerouted nets out for routing again"
global_route -end_incremental

# Route the new wires
# The router can stop on a pin without an access point (DRT-1231) on a net that kept its wire, where a moved or new
# cell now stands beside it. Freeing the wires round each such pin let the next round stop on another pin, five
# minutes a round on the top, so after one stop every signal wire is taken out and the whole top is routed again on
# the guides of the incremental global route.
proc route_all {build} {
    detailed_route -output_drc $build/reports/5_3_hold_drc.rpt -droute_end_iter 20 -verbose 1
}
utl::teeStringBegin
set failed [catch {route_all $build} error]
set said [utl::teeStringEnd]
set full_reroute 0
if {$failed} {
    if {![regexp {does not have access point} $said]} {
        error "hold: detailed routing failed: $error"
    }
    set unguided 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
            incr unguided
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    if {$unguided} {
        error "hold: $unguided nets have no global route guide for the full reroute"
    }
    puts "hold: pin access failed in the incremental route; routing every signal net again on its guides"
    set full_reroute 1
    route_all $build
}
global_connect

# Count the router's remaining violations
set markers 0
set channel [open $build/reports/5_3_hold_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $channel

# Save the stage
save_stage 5_3_hold
set channel [open $build/reports/5_3_hold.txt w]
foreach line [list "report: 5_3_hold rerouted_nets $rerouted" "report: 5_3_hold full_reroute $full_reroute" \
                  "report: 5_3_hold drc_markers $markers"] {
    puts $line
    puts $channel $line
}
close $channel
