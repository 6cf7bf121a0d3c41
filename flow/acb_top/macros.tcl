# Partition and SRAM placement

source flow/acb_top/setup.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set channel 8.0
set halo 2.0
set pin_channel 10.0

# Tell each partition's link by the rx clock port that drives it
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "acb_link"} {
        continue
    }
    set clock_net [[$inst findITerm rx_clk] getNet]
    set ports [lmap bterm [$clock_net getBTerms] {$bterm getName}]
    if {[llength $ports] != 1 || ![regexp {^rx_clk([0-7])$} [lindex $ports 0] -> link]} {
        error "partition [$inst getName] has rx_clk from '$ports', not from one rx_clkN port"
    }
    if {[dict exists $partitions $link]} {
        error "link $link drives two partitions"
    }
    dict set partitions $link $inst
}
if {[dict size $partitions] != 8} {
    error "found [dict size $partitions] partitions, expected 8"
}

# Tell each SRAM's link by walking back from its write data to a partition's outputs
# The walk goes through combinational cells and registers alike, level by level, and stops at the first level
# that reaches a partition. It skips clock and scan pins, which every link shares.
proc feeding_link {sram partitions} {
    set owner {}
    dict for {link inst} $partitions {
        dict set owner [$inst getName] $link
    }
    set frontier {}
    foreach iterm [$sram getITerms] {
        if {[string match wd_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    set seen {}
    for {set level 0} {$level < 40 && [llength $frontier]} {incr level} {
        set reached {}
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set inst [$driver getInst]
                if {[dict exists $owner [$inst getName]]} {
                    dict set reached [dict get $owner [$inst getName]] 1
                    continue
                }
                foreach input [$inst getITerms] {
                    set name [[$input getMTerm] getName]
                    if {![$input isInputSignal] || [[$input getMTerm] getSigType] eq "CLOCK" || $name in {SE SI} || [$input getNet] eq "NULL"} {
                        continue
                    }
                    lappend next [$input getNet]
                }
            }
        }
        if {[dict size $reached]} {
            if {[dict size $reached] != 1} {
                error "SRAM [$sram getName] is fed by links [dict keys $reached] at the same depth"
            }
            return [lindex [dict keys $reached] 0]
        }
        set frontier $next
    }
    error "SRAM [$sram getName] is fed by no partition within 40 cells"
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set link [feeding_link $inst $partitions]
    if {[dict exists $srams $link]} {
        error "link $link feeds two SRAMs, [[dict get $srams $link] getName] and [$inst getName]"
    }
    dict set srams $link $inst
}
if {[dict size $srams] != 8} {
    error "found SRAMs for links [lsort [dict keys $srams]], expected all eight"
}

# Place the partitions in the north row, link 0 west
# Each abuts the north core edge, with a channel between neighbours and at both ends.
set partition_width [expr {[[[dict get $partitions 0] getMaster] getWidth] / double($units)}]
set partition_height [expr {[[[dict get $partitions 0] getMaster] getHeight] / double($units)}]
set pitch [expr {$partition_width + $channel}]
foreach link {0 1 2 3 4 5 6 7} {
    set inst [dict get $partitions $link]
    set x [expr {$core_left + $channel + $link * $pitch}]
    set y [expr {$core_top - $partition_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus LOCKED
    puts [format "top: link %d partition %s at %.3f %.3f" $link [$inst getName] $x $y]
}

# Place each SRAM under its partition at the outer side of its slice
# The pins are on the west edge of the master, so links 0 to 3 are mirrored (FN, MY in OpenDB) to face the centre.
# The band is the SRAM's height plus its halo above and below.
set sram_width [expr {[[[dict get $srams 0] getMaster] getWidth] / double($units)}]
set sram_height [expr {[[[dict get $srams 0] getMaster] getHeight] / double($units)}]
set sram_bottom [expr {$core_top - $partition_height - $halo - $sram_height}]
foreach link {0 1 2 3 4 5 6 7} {
    set inst [dict get $srams $link]
    set slice_left [expr {$core_left + $channel + $link * $pitch}]
    if {$link < 4} {
        set x $slice_left
        set orientation MY
    } else {
        set x [expr {$slice_left + $partition_width - $sram_width}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $sram_bottom] -orientation $orientation
    $inst setPlacementStatus LOCKED
    puts [format "top: link %d SRAM %s at %.3f %.3f %s" $link [$inst getName] $x $sram_bottom $orientation]
}

# Clear the pin channel of every SRAM
# The 267 signal pins escape on M4 towards the centre, so no row, cell or core rail may stand in the channel
# beside the pin edge. Instance halos cannot be wider on one side than the other, so the rows crossing each
# channel are cut here, and a placement blockage holds the global placer out of it.
proc cut_rows_across {block left bottom right top} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        lassign [$row getOrigin] x y
        set orient [$row getOrient]
        set sites_west [expr {($left - $x) / $site_width}]
        set east_start [expr {$x + (($right - $x + $site_width - 1) / $site_width) * $site_width}]
        set sites_east [expr {([$box xMax] - $east_start) / $site_width}]
        odb::dbRow_destroy $row
        if {$sites_west > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $sites_west $site_width
        }
        if {$sites_east > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $sites_east $site_width
        }
    }
}

foreach link {0 1 2 3 4 5 6 7} {
    set box [[dict get $srams $link] getBBox]
    if {$link < 4} {
        set left [$box xMax]
        set right [expr {[$box xMax] + round($pin_channel * $units)}]
    } else {
        set left [expr {[$box xMin] - round($pin_channel * $units)}]
        set right [$box xMin]
    }
    set bottom [expr {[$box yMin] - round($halo * $units)}]
    set top [expr {[$box yMax] + round($halo * $units)}]
    cut_rows_across $block $left $bottom $right $top
    odb::dbBlockage_create $block $left $bottom $right $top
    puts [format "top: link %d pin channel %.3f to %.3f um" $link [expr {$left / double($units)}] [expr {$right / double($units)}]]
}

# Cut the rows around the macros and insert the taps
# Every macro has a halo of 2 um. Taps stand at most 25 um apart in each row.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo

save_stage 2_2_macros
