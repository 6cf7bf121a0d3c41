# Global route congestion by region

# Read a globally routed database
# A trial route with -allow_congestion names its own database in CONGESTION_DB.
if {[info exists ::env(CONGESTION_DB)]} {
    set database $::env(CONGESTION_DB)
} else {
    set database $::env(TOP_BUILD)/5_1_global_route.odb
}
if {![file exists $database]} {
    error "congestion: no database $database"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
    error "congestion: $database holds no GCell grid, so it was not globally routed"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set origin_x [expr {[lindex $grid_x 0] / double($units)}]
set origin_y [expr {[lindex $grid_y 0] / double($units)}]
set pitch_x [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / double($units)}]
set pitch_y [expr {([lindex $grid_y 1] - [lindex $grid_y 0]) / double($units)}]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
    lappend layers [$tech findLayer $name]
}
puts "congestion: $database, [llength $grid_x] x [llength $grid_y] GCells of $pitch_x x $pitch_y um"

# Mark the SRAM pin channels and the link input channels
# A pin channel is the 10 um beside an SRAM's pin edge. A link input channel is the gap between two partitions,
# or beside the end ones, where the port buffers of the link inputs stand.
set die [$block getDieArea]
set regions [list [list "die" 0.0 0.0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]]
set macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($units)}]
    set right [expr {[$box xMax] / double($units)}]
    set bottom [expr {[$box yMin] / double($units)}]
    set top [expr {[$box yMax] / double($units)}]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        lappend macros [list $left $bottom $right $top]
        if {[$inst getOrient] eq "MY"} {
            lappend regions [list "SRAM pin channel [$inst getName]" $right $bottom [expr {$right + 10.0}] $top]
        } else {
            lappend regions [list "SRAM pin channel [$inst getName]" [expr {$left - 10.0}] $bottom $left $top]
        }
    } elseif {$master eq "acb_link"} {
        lappend macros [list $left $bottom $right $top]
        lappend regions [list "link input channel west of [$inst getName]" [expr {$left - 8.0}] $bottom $left $top]
        lappend regions [list "link input channel east of [$inst getName]" $right $bottom [expr {$right + 8.0}] $top]
    }
}
if {[llength $macros] != 16} {
    error "congestion: expected 8 partitions and 8 SRAMs, found [llength $macros] macros"
}

# Note the GCells that a macro covers
# The router books a blocked track as used, so a GCell that a macro fills completely is left out of the means.
set inside [dict create]
foreach macro $macros {
    lassign $macro left bottom right top
    for {set x 0} {$x < [llength $grid_x]} {incr x} {
        set centre_x [expr {([lindex $grid_x $x] / double($units)) + $pitch_x / 2}]
        if {$centre_x < $left || $centre_x > $right} {
            continue
        }
        for {set y 0} {$y < [llength $grid_y]} {incr y} {
            set centre_y [expr {([lindex $grid_y $y] / double($units)) + $pitch_y / 2}]
            if {$centre_y >= $bottom && $centre_y <= $top} {
                dict set inside $x,$y 1
            }
        }
    }
}

# Find the GCell that holds a coordinate in microns
proc grid_index {coordinate origin pitch count} {
    expr {min($count - 1, max(0, int(floor(($coordinate - $origin) / $pitch))))}
}

# Sum usage and capacity over each region's GCells by layer
# Usage counts the tracks that blockages and derating take as well as the wires, as in the router's own grid.
foreach region $regions {
    lassign $region name left bottom right top
    set usage 0.0
    set capacity 0.0
    set overflow 0
    set means {}
    set first_x [grid_index $left $origin_x $pitch_x [llength $grid_x]]
    set last_x [grid_index $right $origin_x $pitch_x [llength $grid_x]]
    set first_y [grid_index $bottom $origin_y $pitch_y [llength $grid_y]]
    set last_y [grid_index $top $origin_y $pitch_y [llength $grid_y]]
    foreach layer $layers {
        set layer_usage 0.0
        set layer_capacity 0.0
        for {set x $first_x} {$x <= $last_x} {incr x} {
            for {set y $first_y} {$y <= $last_y} {incr y} {
                set available [$grid getCapacity $layer $x $y]
                set used [$grid getUsage $layer $x $y]
                if {$available == 0 || ($used == $available && [dict exists $inside $x,$y])} {
                    continue
                }
                set layer_usage [expr {$layer_usage + $used}]
                set layer_capacity [expr {$layer_capacity + $available}]
                if {$used > $available} {
                    incr overflow
                }
            }
        }
        set usage [expr {$usage + $layer_usage}]
        set capacity [expr {$capacity + $layer_capacity}]
        if {$layer_capacity > 0} {
            lappend means "[$layer getName] [format %.0f%% [expr {100.0 * $layer_usage / $layer_capacity}]]"
        } else {
            lappend means "[$layer getName] blocked"
        }
    }
    if {$capacity == 0} {
        error "congestion: $name has no routing capacity"
    }
    puts [format "congestion: %s: usage %.1f%% (%s), %d GCells over capacity" $name \
        [expr {100.0 * $usage / $capacity}] [join $means ", "] $overflow]
}
