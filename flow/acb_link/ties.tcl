# Link partition: one tie cell for each constant output port

# Read the routed database after hold repair
# Synthesis maps every constant to one tie cell, so the constant read-data bits leave the partition as one net on
# several ports, which the top joins to different nets. This stage gives each such port a tie cell and a net of
# its own on the routed database, so that the cells and wires that carry timing stay as they were.
source flow/acb_link/settings.tcl
set flow_corners $repair_corners
source flow/common/liberty.tcl
source flow/common/report.tcl
read_db $build/5_3_hold.odb
source flow/common/cells.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Find the nets that a tie cell drives onto more than one output port
proc tie_driver {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [string match TIE* [$master getName]]} {
            return $iterm
        }
    }
    return ""
}
set shared {}
foreach net [$block getNets] {
    set by_name {}
    foreach bterm [$net getBTerms] {
        dict set by_name [$bterm getName] $bterm
    }
    set bterms [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
    if {[llength $bterms] > 1 && [tie_driver $net] ne ""} {
        lappend shared $net $bterms
    }
}

# The port's new net takes the port's name, so that the netlist needs no assign for it.
# Place a tie cell beside a port: at the core's row nearest the pin, legalized later with every other cell locked
proc pin_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core [$block getCoreArea]
set before_places {}
foreach inst [$block getInsts] {
    dict set before_places [$inst getName] [$inst getLocation]
}

global_route -start_incremental
set ties 0
set changed_nets {}
foreach {net bterms} $shared {
    set master [[[tie_driver $net] getInst] getMaster]
    set mterm [[tie_driver $net] getMTerm]
    lappend changed_nets $net
    # The first port keeps the old net and tie cell; every other port gets its own
    foreach bterm [lrange $bterms 1 end] {
        set port [$bterm getName]
        set cell_name "tie_[string map {[ _ ] {}} $port]"
        $bterm disconnect
        set new_net [odb::dbNet_create $block $port]
        $bterm connect $new_net
        set inst [odb::dbInst_create $block $master $cell_name]
        [$inst findITerm [$mterm getName]] connect $new_net
        lassign [pin_location $bterm] x y
        set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend changed_nets $new_net
        incr ties
        puts "ties: $port gets [$master getName] $cell_name"
    }
}
global_connect

# Legalize only the new tie cells
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_places $name] && [dict get $before_places $name] ne [$inst getLocation]} {
        error "ties: $name moved in the legalization"
    }
}

# Route the changed nets again
# The old tie net's wire still reaches every port, so it is taken out first. The router can stop on a pin without
# an access point (DRT-1231) on a net that kept its wire; that net's wire is then taken out too and the route
# started again.
set rerouted 0
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/reports/5_4_ties_drc.rpt -droute_end_iter $route_iterations \
                           -verbose 1} error]
    set said [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt >= 10 || ![regexp {Pin (\S+) does not have access point} $said -> pin]} {
        error "ties: detailed routing failed: $error"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "ties: routing again without the wire of [$net getName], which reaches $pin"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_connect

# Check that no output port shares its net with another any more
set joined 0
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] > 1} {
        puts "ties: [$net getName] still joins [llength [$net getBTerms]] ports"
        incr joined
    }
}
if {$joined} {
    error "ties: $joined nets still join several ports"
}

# Save the stage and report it
set markers [route_markers $build/reports/5_4_ties_drc.rpt]
write_db $build/5_4_ties.odb
set channel [open $build/reports/5_4_ties.txt w]
foreach line [list "report: 5_4_ties tie_cells_added $ties" "report: 5_4_ties rerouted_nets $rerouted" \
                  "report: 5_4_ties drc_markers $markers"] {
    puts $line
    puts $channel $line
}
close $channel
