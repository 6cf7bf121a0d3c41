# Top power feed points

# Read the grid
# The straps are final once the grid stage has run, so the sources need no routed database.
source flow/acb_top/setup.tcl
read_db $build/2_4_pdn.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 40.0

# List the M7 straps of each supply
# The chip grid lands on every fourth strap of a net (43.2 um apart) and at most 40 um apart along each strap,
# which matches a bump pitch of about 40 um.
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            if {[$box getDY] < [$box getDX]} {
                continue
            }
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                [expr {[$box yMin] / double($units)}] [expr {[$box yMax] / double($units)}]]
        }
    }
    set straps [lsort -real -index 0 -unique $straps]
    if {[llength $straps] < 4} {
        error "$net_name has [llength $straps] M7 straps"
    }
    set points {}
    for {set index 1} {$index < [llength $straps]} {incr index 4} {
        lassign [lindex $straps $index] x bottom top
        set rows [expr {max(1, int(ceil(($top - $bottom) / $pitch)))}]
        set step [expr {($top - $bottom) / $rows}]
        for {set row 0} {$row < $rows} {incr row} {
            lappend points [format {["M7", %.3f, %.3f]} $x [expr {$bottom + ($row + 0.5) * $step}]]
        }
    }
    puts "sources.$net_name = \[[join $points {, }]\]"
    puts "top: $net_name has [llength $straps] M7 straps and [llength $points] feed points"
}
