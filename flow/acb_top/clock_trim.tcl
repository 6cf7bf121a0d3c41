# Top routed ECO: the clock cells' threshold voltage and the partition pins' arrival, on the extracted wires
# Two items of the clock distribution that the tree stage cannot settle on its own estimate:
# - Every cell on a clock network is LVT (specification, Clocking and floorplan). The tree builder's repair of the
#   cfg_clk net from its pin to the tree's root takes a buffer of any threshold voltage (run top-10: wire10835,
#   BUFx6f_ASAP7_75t_SL). Each such cell takes its LVT twin, which has the same footprint and pins, so its wires stay.
# - Each partition's clk_core pin sees the top registers' midpoint less the partition's own insertion, within 10 ps
#   (the clock_trunk_budget row). The stubs are counted on the tree stage's estimate, and the routed wires left six
#   of eight pins 0.7 to 9.6 ps early in run top-10. An early pin gets one LVT buffer in front of it, or its stub's last
#   buffer another size, whichever the timer puts nearest the window's centre.
# Where a pin was changed, the top is routed again as the ECO rounds do. The script reads and writes the files of a
# step folder: TOP_BUILD holds 5_2_route.odb and its SPEF, and gets 5_3_hold.odb, or the file trim_none when nothing
# needs a change.

source flow/acb_top/setup.tcl
source flow/acb_top/clocks.tcl
set ::clock_tree_built 1
open_stage 5_2_route
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_2_route.spef
}
file mkdir $build/reports
set report [open $build/reports/5_3_trim.txt w]
proc say {line} {
    global report
    puts $line
    puts $report $line
}

# Note each net's pins and each cell's place before the change
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set before_pins {}
foreach net [$block getNets] {
    dict set before_pins [$net getName] [net_pins $net]
}
set before_places {}
foreach inst [$block getInsts] {
    dict set before_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Cells on the clock networks
# The walk starts at each clock port and passes buffers, inverters and clock gates; it stops at registers, macros and
# partitions. A cell that drives nothing (a dummy load) is counted too.
proc clock_network_cells {} {
    global block
    set cells {}
    set frontier {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(clk_core|cfg_clk|rx_clk[0-7])$} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend frontier [$bterm getNet]
        }
    }
    set seen {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|fakeram)} [$master getName]]} {
                continue
            }
            dict set cells [$inst getName] $inst
            if {[regexp {^(BUF|INV|CKINV|ICG|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
            }
        }
    }
    return [dict values $cells]
}

# Give every clock cell its LVT twin
set swapped {}
set clock_cells [clock_network_cells]
foreach inst $clock_cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(R|SL)$} $master -> base vt]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    if {$twin eq "NULL" || $twin eq ""} {
        error "trim: $master of [$inst getName] has no LVT twin"
    }
    if {[$twin getWidth] != [[$inst getMaster] getWidth]} {
        error "trim: the LVT twin of $master has another width"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    $inst setDoNotTouch $held
    lappend swapped "[$inst getName] ($master)"
}
say "report: 5_3_trim clock_cells [llength $clock_cells] swapped_to_lvt [llength $swapped]"
foreach item $swapped {
    say "trim: swapped $item to LVT"
}

# The window of each partition pin
# The partition's flops sit at its pin's arrival plus its own insertion, read from its view, and are centred on the
# top registers' midpoint within 10 ps; three of those 10 are kept for the new route.
set internal [partition_insertion $::env(TOP_LINK_LIB_SLOW)]
set core_registers [core_registers $block]
lassign [core_arrivals $core_registers max] mean least most
set centre [expr {($least + $most) / 2.0 - $internal}]
set guard 3.0
set low [expr {$centre - 10.0 + $guard}]
set high [expr {$centre + 10.0 - $guard}]
say [format "report: 5_3_trim registers %.1f to %.1f ps at SS, partition pin window %.1f to %.1f ps, centre %.1f ps" \
    $least $most [expr {$centre - 10.0}] [expr {$centre + 10.0}] $centre]

# Arrival at a partition pin as the timer now has it
proc arrival {iterm} {
    return [pin_arrival $iterm max]
}

# Try each change on an early pin and keep the one nearest the centre
# A new buffer stands a micron below the pin, where the stub ends; its two nets have no extracted wires until the
# route, so the timer takes their pins' load alone, which the short wires there change by well under a picosecond.
# Every trial is undone, and the chosen changes are made afterwards with the global router in its incremental mode.
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc add_trim_buffer {name iterm master} {
    global block db units
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set buffer [odb::dbInst_create $block [$db findMaster $master] ${name}_clk_core_trim]
    $buffer setLocation [expr {round(([$box xMin] + [$box xMax]) / 2.0)}] [expr {[$box yMin] - round(1.0 * $units)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clk_core_trim_net]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    return $buffer
}
set choices {}
set late 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne "acb_link"} {
        continue
    }
    set iterm [$inst findITerm clk_core]
    set name [$inst getName]
    set now [arrival $iterm]
    if {$now > $high} {
        incr late
        say [format "trim: %s pin at %.1f ps, over the window; a stub is not shortened here" $name $now]
        continue
    }
    if {$now >= $low} {
        say [format "trim: %s pin at %.1f ps, inside the window" $name $now]
        continue
    }
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq "" || ![string match clk_core_partition*_stub* [$driver getName]]} {
        error "trim: the clk_core pin of $name is not driven by its stub"
    }
    set original [[$driver getMaster] getName]
    set best [list resize $original]
    set best_error [expr {abs($now - $centre)}]
    set best_arrival $now
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    foreach master $sizes {
        $driver swapMaster [$db findMaster $master]
        set at [arrival $iterm]
        if {abs($at - $centre) < $best_error} {
            set best [list resize $master]
            set best_error [expr {abs($at - $centre)}]
            set best_arrival $at
        }
    }
    $driver swapMaster [$db findMaster $original]
    set buffer [add_trim_buffer $name $iterm BUFx12_ASAP7_75t_L]
    foreach master $sizes {
        $buffer swapMaster [$db findMaster $master]
        set at [arrival $iterm]
        if {abs($at - $centre) < $best_error} {
            set best [list insert $master]
            set best_error [expr {abs($at - $centre)}]
            set best_arrival $at
        }
    }
    set output [$iterm getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $iterm connect $net
    $driver setDoNotTouch $held
    lassign $best kind master
    if {$kind eq "resize" && $master eq $original} {
        say [format "trim: %s pin at %.1f ps, no change comes nearer the centre" $name $now]
        continue
    }
    lappend choices [list $name $iterm $driver $kind $master]
    say [format "trim: %s pin at %.1f ps, %s %s, predicted %.1f ps" $name $now \
        [expr {$kind eq "insert" ? "one buffer in front of it," : "its stub's last buffer"}] \
        [regsub {_ASAP7_75t_L} $master {}] $best_arrival]
}
say [format "report: 5_3_trim partition_pins_trimmed %d over_window %d" [llength $choices] $late]

# With no pin to change, the swaps keep every wire, and the database is written as it stands
if {![llength $choices]} {
    global_connect
    save_stage 5_3_hold
    say "report: 5_3_trim rerouted 0 drc_markers 0"
    close $report
    set channel [open $build/trim_none w]
    close $channel
    return
}

# Make the chosen changes
global_route -start_incremental
set trim_buffers {}
foreach choice $choices {
    lassign $choice name iterm driver kind master
    if {$kind eq "insert"} {
        lappend trim_buffers [add_trim_buffer $name $iterm $master]
    } else {
        set held [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        $driver swapMaster [$db findMaster $master]
        $driver setDoNotTouch $held
    }
}

# Legalize only the new and resized cells, a site clear of their neighbours, as the ECO rounds do
set locked {}
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM}} {
        continue
    }
    # A cell that took its LVT twin keeps its footprint and stays where it is
    if {[dict exists $before_places $name] &&
            [[$db findMaster [lindex [dict get $before_places $name] 1]] getWidth] == [[$inst getMaster] getWidth]} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed_cells $name
        $inst setPlacementStatus PLACED
        dpl::set_padding_inst $inst 1 1
    }
}
detailed_placement
foreach name $changed_cells {
    set inst [$block findInst $name]
    dpl::set_padding_inst $inst 0 0
    $inst setPlacementStatus FIRM
}
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose
say "report: 5_3_trim legalized_cells [llength $changed_cells]"

# Route the changed nets globally, then every signal net again on its guides, as a round of the ECO does
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$changed || ![dict exists $before_places [$inst getName]] ||
            [dict get $before_places [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            set changed 1
            break
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set rerouted 0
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
    error "trim: $unguided nets have no global route guide"
}
puts "trim: routing every signal net again on its guides"
detailed_route -output_drc $build/reports/5_3_hold_drc.rpt -droute_end_iter 20 -verbose 1

# Connect the new buffers' supplies, then keep them from repair
# global_connect passes over a cell marked do-not-touch, so the mark comes after it.
global_connect
foreach buffer $trim_buffers {
    $buffer setDoNotTouch 1
}
set markers 0
set channel [open $build/reports/5_3_hold_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $channel
save_stage 5_3_hold
say "report: 5_3_trim rerouted $rerouted drc_markers $markers"
close $report
