# Top pin placement

source flow/acb_top/setup.tcl
open_stage 2_2_macros

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($units)}]
set die_top [expr {[$die yMax] / double($units)}]
set core [$block getCoreArea]
set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $units}]

proc place_port {name layer x y} {
    if {$layer in {M4 M6}} {
        set size {0.2 0.024}
    } else {
        set size {0.024 0.2}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Put each link pin right above the partition pin that it feeds
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "acb_link"} {
        continue
    }
    set north_edge [[$inst getBBox] yMax]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getBBox] yMax] != $north_edge} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
        foreach bterm [$net getBTerms] {
            place_port [$bterm getName] $layer $x $die_top
        }
    }
}

# Spread the pool bus over 300 um of the south edge, lanes in order around the core clock
set south_pins {}
foreach lane {0 1 2 3} {
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
        lappend south_pins "pool_data\[$bit\]"
    }
    lappend south_pins "pool_mask\[$lane\]"
}
lappend south_pins pool_valid pool_hyperframe rst_core_n clk_core pool_credit pool_ready
foreach lane {4 5 6 7} {
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
        lappend south_pins "pool_data\[$bit\]"
    }
    lappend south_pins "pool_mask\[$lane\]"
}
set span 300.0
set step [expr {$span / ([llength $south_pins] - 1)}]
set x [expr {$core_centre - $span / 2}]
foreach name $south_pins {
    place_port $name M5 $x 0
    set x [expr {$x + $step}]
}

# Spread the register port over the middle band of the west edge
# The pins face the strip beside link 0's SRAM, where the port registers stand.
set sram_bottom {}
set sram_top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set sram_bottom [expr {[[$inst getBBox] yMin] / double($units)}]
        set sram_top [expr {[[$inst getBBox] yMax] / double($units)}]
        break
    }
}
set west_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend west_pins "reg_rdata\[$bit\]"
}
lappend west_pins reg_ack reg_error cfg_rst_n cfg_clk reg_req reg_write
for {set bit 0} {$bit < 12} {incr bit} {
    lappend west_pins "reg_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend west_pins "reg_wdata\[$bit\]"
}
set step [expr {($sram_top - $sram_bottom) / ([llength $west_pins] + 1)}]
set y [expr {$sram_bottom + $step}]
foreach name $west_pins {
    place_port $name M4 0 $y
    set y [expr {$y + $step}]
}

# Spread the test pins over the middle band of the east edge, each chain's input beside its output
set east_pins {}
for {set chain 0} {$chain < 37} {incr chain} {
    lappend east_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    if {$chain == 18} {
        lappend east_pins test_mode scan_en
    }
}
set step [expr {($sram_top - $sram_bottom) / ([llength $east_pins] + 1)}]
set y [expr {$sram_bottom + $step}]
foreach name $east_pins {
    place_port $name M4 $die_right $y
    set y [expr {$y + $step}]
}

# Check that every port has its place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}
puts "top: placed [llength [$block getBTerms]] ports"

save_stage 2_3_pins
