# Top detailed placement

source flow/acb_top/setup.tcl
open_stage 3_3_repair

# Move cells into the core and off the partitions
# buffer_ports puts each buffer at its pin, in the margin outside the rows, and the link pins stand over the
# partitions, which have no rows and are too large for the legalizer's search. Each such cell is brought inside the
# core, and one on a partition goes to the nearest edge of that partition beyond its halo, for legalizing.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clearance [expr {round(2.5 * $units)}]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "acb_link"} {
        lappend partitions [$inst getBBox]
    }
}
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] x y
    set x [expr {max(min($x, [$core xMax] - $width), [$core xMin])}]
    set y [expr {max(min($y, [$core yMax] - $height), [$core yMin])}]
    foreach box $partitions {
        if {$x + $width <= [$box xMin] || $x >= [$box xMax] || $y + $height <= [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set to_left [expr {$x + $width - [$box xMin]}]
        set to_right [expr {[$box xMax] - $x}]
        set to_bottom [expr {$y + $height - [$box yMin]}]
        if {$to_bottom <= min($to_left, $to_right)} {
            set y [expr {[$box yMin] - $clearance - $height}]
        } elseif {$to_left <= $to_right} {
            set x [expr {[$box xMin] - $clearance - $width}]
        } else {
            set x [expr {[$box xMax] + $clearance}]
        }
        break
    }
    if {[list $x $y] ne [$inst getLocation]} {
        $inst setLocation $x $y
        incr moved
    }
}
puts "top: moved $moved cells into the core or off the partitions"

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_4_detail_place
