# Top routed ECO: delay cells at the hold endpoints that FF alone finds

# Read the step's routed database
# The step runs in two parts: this one puts the delay cells in and routes their nets globally, then the open-net
# step (flow/acb_top/eco_open.tcl) routes the listed nets on the same folder's database.
source flow/acb_top/setup.tcl
set ::clock_tree_built 1
open_stage 5_2_route
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Read the endpoints under the margin from the gate's log
set endpoints {}
set channel [open $::env(ECO_HOLD_LIST)]
while {[gets $channel line] >= 0} {
    if {[regexp {^eco_check: hold_endpoint (\S+) (\S+)$} $line match pin slack]} {
        lappend endpoints [list $pin $slack]
    }
}
close $channel
if {![llength $endpoints]} {
    error "hold fix: no hold endpoints listed in $::env(ECO_HOLD_LIST)"
}

# Put one delay cell in front of each endpoint
# HB1xp67 adds about 10 ps at FF, and HB2xp67 more, for a shortfall of more than 6 ps. Where a buffer or delay cell drives the
# endpoint, the new cell goes in front of it, which keeps the endpoint's edge: a partition's view
# asks more hold of a slower edge, and an HB1xp67 driving u_link7/rx_data[44] itself cost 4.5 ps of its slack. The
# cell starts beside the driver, which stands in the rows, since a partition's pin may face the die's edge.
global_route -start_incremental
set before_places {}
foreach inst [$block getInsts] {
    dict set before_places [$inst getName] [$inst getLocation]
}
set nets {}
set serial 0
foreach item $endpoints {
    lassign $item name slack
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL"} {
        error "hold fix: endpoint $name is not an instance pin"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set place [$iterm getBBox]
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
            set driver [$other getInst]
            set place [$driver getBBox]
            if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                set iterm [$driver findITerm A]
            }
        }
    }
    set net [$iterm getNet]
    set master [expr {$slack < -6.0 ? "HB2xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"}]
    while {[$block findInst hold_fix_[incr serial]] ne "NULL"} {}
    set cell [odb::dbInst_create $block [$db findMaster $master] hold_fix_$serial]
    $cell setLocation [expr {round(([$place xMin] + [$place xMax]) / 2.0)}] [$place yMin]
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block hold_fix_${serial}_net]
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $iterm connect $output
    lappend nets [$net getName] [$output getName]
    puts [format "hold fix: %s at %.2f ps, %s in front of %s" $name $slack [regsub {_ASAP7_75t_L} $master {}] \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Legalize the new cells alone, a site clear of their neighbours
set locked {}
set added {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM}} {
        continue
    }
    if {[dict exists $before_places [$inst getName]]} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    } else {
        lappend added $inst
        dpl::set_padding_inst $inst 1 1
    }
}
detailed_placement
foreach inst $added {
    dpl::set_padding_inst $inst 0 0
}
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

# Route the changed nets globally and list them for the open-net step
foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
global_connect
set channel [open $build/hold_nets.txt w]
foreach name [lsort -unique $nets] {
    puts $channel "eco_check: open $name"
}
close $channel
save_stage 5_2_route
puts "report: 5_3_hold_fix cells [llength $endpoints] nets [llength [lsort -unique $nets]]"
