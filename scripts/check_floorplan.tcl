# Floorplan and scan check

set checks 0
set misses 0
proc verdict {name ok detail} {
    global checks misses
    incr checks
    if {$ok} {
        puts "check_floorplan: ok   $name: $detail"
    } else {
        incr misses
        puts "check_floorplan: MISS $name: $detail"
    }
}

proc require {name} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "check_floorplan: MISS input $name is not given or does not exist"
        exit 1
    }
}

# Read the placed design
require CHECK_DB
puts "check_floorplan: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} {
    global micron
    return [expr {$value / double($micron)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Find the partitions and SRAMs
set partitions {}
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks $inst
        if {[[$inst getMaster] getName] eq "acb_link"} {
            lappend partitions $inst
        }
    }
}

# Top: channels beside the partitions
if {[llength $partitions]} {
    puts "check_floorplan: [$block getName] holds [llength $partitions] partitions and\
        [expr {[llength $blocks] - [llength $partitions]}] other macros, checking the top's channels"

    # Require every macro placed
    set unplaced {}
    foreach inst $blocks {
        if {![$inst isPlaced]} {
            lappend unplaced [$inst getName]
        }
    }
    verdict macros_placed [expr {![llength $unplaced]}] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"

    # Keep each partition clear of the other macros
    set overlaps {}
    foreach partition $partitions {
        set box [$partition getBBox]
        foreach other $blocks {
            set near [$other getBBox]
            if {$other ne $partition && [$near xMin] < [$box xMax] && [$near xMax] > [$box xMin] &&
                [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
                lappend overlaps [lsort [list [$partition getName] [$other getName]]]
            }
        }
    }
    set overlaps [lsort -unique $overlaps]
    verdict partitions_apart [expr {![llength $overlaps]}] "[llength $overlaps] overlaps [lrange $overlaps 0 3]"

    # Hold each channel to at most 12 um
    # The channel on a partition's west, east or south side is the gap to the nearest partition or SRAM facing that
    # side, or to the die edge where none does. The north sides abut the core edge and face only the pin margin.
    proc facing {inst side blocks die} {
        set box [$inst getBBox]
        switch $side {
            west {set gap [expr {[$box xMin] - [$die xMin]}]}
            east {set gap [expr {[$die xMax] - [$box xMax]}]}
            south {set gap [expr {[$box yMin] - [$die yMin]}]}
        }
        set neighbour "the die edge"
        foreach other $blocks {
            set near [$other getBBox]
            set across_x [expr {[$near xMin] < [$box xMax] && [$near xMax] > [$box xMin]}]
            set across_y [expr {[$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]}]
            switch $side {
                west {set distance [expr {$across_y ? [$box xMin] - [$near xMax] : -1}]}
                east {set distance [expr {$across_y ? [$near xMin] - [$box xMax] : -1}]}
                south {set distance [expr {$across_x ? [$box yMin] - [$near yMax] : -1}]}
            }
            if {$distance >= 0 && $distance < $gap} {
                set gap $distance
                set neighbour [$other getName]
            }
        }
        return [list $gap $neighbour]
    }
    set channel_limit 12.0
    foreach partition $partitions {
        foreach side {west east south} {
            lassign [facing $partition $side $blocks $die] gap neighbour
            set ok [expr {$gap <= round($channel_limit * $micron)}]
            verdict "channel_[$partition getName]_$side" $ok [format "%.3f um to %s, %s %.1f um" [um $gap] \
                $neighbour [expr {$ok ? "limit" : "wider than the limit of"}] $channel_limit]
        }
    }

    puts "check_floorplan: $checks checks, $misses misses"
    exit [expr {$misses ? 1 : 0}]
}

# Partition: settings and constraints
require CHECK_SETTINGS
require CHECK_FLOORPLAN_DB
source $::env(CHECK_SETTINGS)
source flow/common/liberty.tcl
read_sdc $sdc_file

# Outline and core margins
set width [um [$die dx]]
set height [um [$die dy]]
verdict outline [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    [format "die %.3f by %.3f um, settings %.3f by %.3f um" $width $height $die_width $die_height]
set margins [list [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$core yMax]}]] \
                 [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$core xMax]}]]]
set inset 1
foreach measured $margins wanted $core_margin {
    if {$measured < $wanted - 0.001 || $measured > $wanted + 0.054} {
        set inset 0
    }
}
verdict core_margin $inset [format "bottom top left right %s um, settings %s" \
    [lmap value $margins {format %.3f $value}] $core_margin]

# Utilization at floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_DB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $cell_area / ([um [$floorplan_core dx]] * [um [$floorplan_core dy]])}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% at floorplan, target %.1f%% within %.1f" $utilization $target_utilization $utilization_tolerance]

# Keep-outs: every cell placed inside the core, outside blockages
set outside {}
set unplaced {}
set blocked {}
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
    foreach blockage $blockages {
        if {[$box xMin] < [$blockage xMax] && [$box xMax] > [$blockage xMin] &&
            [$box yMin] < [$blockage yMax] && [$box yMax] > [$blockage yMin]} {
            lappend blocked [$inst getName]
        }
    }
}
verdict cells_placed [expr {![llength $unplaced]}] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
verdict cells_in_core [expr {![llength $outside]}] "[llength $outside] outside the core [lrange $outside 0 4]"
verdict blockages [expr {![llength $blocked]}] \
    "[llength $blocked] cells on [llength $blockages] placement blockages [lrange $blocked 0 4]"

# Keep-outs: supply straps stay inside the core, clear of the pin margin
# A strap may pass the core edge by its via's enclosure, less than one site (0.054 um).
set slack [expr {round(0.054 * $micron)}]
set strays {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getBlockVia] ne "NULL" || [$wire getTechVia] ne "NULL"} {
                continue
            }
            if {[$wire xMin] < [$core xMin] - $slack || [$wire xMax] > [$core xMax] + $slack ||
                [$wire yMin] < [$core yMin] - $slack || [$wire yMax] > [$core yMax] + $slack} {
                lappend strays "[$net getName] [[$wire getTechLayer] getName]"
            }
        }
    }
}
verdict pin_margin [expr {![llength $strays]}] "[llength $strays] supply shapes outside the core [lrange $strays 0 3]"

# Macros: orientation
set macros 0
set bad_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend bad_macros "[$inst getName] [$inst getOrient]"
    }
}
verdict macro_orientation [expr {![llength $bad_macros]}] "$macros macros, [llength $bad_macros] turned $bad_macros"

# Pin sides, pin layer and clock positions
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    return ""
}
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq ""} {
        lappend wrong_side "$name unplaced"
        continue
    }
    set north 0
    foreach pattern $north_pins {
        if {[string match $pattern $name]} {
            set north 1
        }
    }
    set edge [expr {$north ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
    if {!$edge} {
        lappend wrong_side "$name [expr {$north ? {not north} : {not south}}]"
    }
    if {[[$box getTechLayer] getName] ne $pin_layer} {
        lappend wrong_layer "$name [[$box getTechLayer] getName]"
    }
}
verdict pin_sides [expr {![llength $wrong_side]}] "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
verdict pin_layer [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins off $pin_layer [lrange $wrong_layer 0 4]"
foreach clock [list $north_clock $south_clock] {
    set box [pin_box [$block findBTerm $clock]]
    set offset [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] - $die_width / 2}]
    verdict "middle_$clock" [expr {abs($offset) <= $clock_pin_tolerance}] \
        [format "%.3f um from the middle of its edge, within %.3f" $offset $clock_pin_tolerance]
}

# Bit order along each edge
set buses {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(.+)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
        set box [pin_box $bterm]
        if {$box ne ""} {
            dict lappend buses $bus [list $bit [$box xMin]]
        }
    }
}
set disordered {}
dict for {bus bits} $buses {
    set previous ""
    foreach entry [lsort -integer -index 0 $bits] {
        lassign $entry bit x
        if {$previous ne "" && $x <= $previous} {
            lappend disordered "$bus\[$bit\]"
        }
        set previous $x
    }
}
verdict bit_order [expr {![llength $disordered]}] \
    "[dict size $buses] buses, [llength $disordered] bits out of order [lrange $disordered 0 4]"

# Routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set settings_top 0
foreach range [list $signal_layers $clock_layers] {
    set upper [lindex [split $range -] end]
    set settings_top [expr {max($settings_top, [[$tech findLayer $upper] getRoutingLevel])}]
}
verdict routing_settings [expr {$settings_top <= $top_level}] \
    "signal $signal_layers, clock $clock_layers, limit $top_routing_layer"
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high "[$net getName] [$layer getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        # Walk the routed shapes until the decoder's end code (12)
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != 12} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high "[$net getName] [$layer getName]"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high "[$bterm getName] [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict routing_layers [expr {![llength $high]}] "[llength $high] shapes above $top_routing_layer [lrange $high 0 3]"

# Scan chains: follow each from its input port to its output port
# Repair may have put buffers and inverter pairs on a link, so a link is followed through them.
proc chain_next {net output} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $output} {
                    return output
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return ""
}
set in_chain {}
foreach {chain clock input output} $scan_chains {
    set net [[$block findBTerm $input] getNet]
    set flops {}
    set clocks {}
    set ended 0
    while {$net ne "NULL"} {
        set next [chain_next $net $output]
        if {$next eq "output"} {
            set ended 1
            break
        }
        if {$next eq "" || [dict exists $in_chain [$next getName]]} {
            break
        }
        lappend flops $next
        dict set in_chain [$next getName] $chain
        foreach one [get_property [get_pins -of_objects [get_cells [$next getName]] -filter "lib_pin_name == CLK"] clocks] {
            lappend clocks [get_name $one]
        }
        set net [[$next findITerm QN] getNet]
    }
    set foreign [lsort -unique [lsearch -all -inline -not -exact $clocks $clock]]
    verdict "chain_$chain" [expr {$ended && [llength $flops] > 0}] \
        "[llength $flops] flops from $input [expr {$ended ? "to $output" : "never reach $output"}]"
    verdict "chain_${chain}_domain" [expr {[llength $flops] > 0 && ![llength $foreign]}] \
        "clock $clock, other clocks [expr {[llength $foreign] ? $foreign : {none}}]"
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
    verdict "chain_${chain}_end" [expr {$last ne "" && ![string match $sync_first_stage $last]}] \
        "ends on $last"
}

# Scan chains: every scan flop in exactly one, every synchronizer first stage followed by its second
# The second stage is the register whose D input the first stage reaches through at most three gates.
proc drives_data_input {first flop} {
    set frontier [list [[$flop findITerm D] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                if {$driver eq $first} {
                    return 1
                }
                if {[[$driver getMaster] getType] ne "CORE" || [[$driver getMaster] findMTerm CLK] ne "NULL"} {
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}
set left_out {}
set first_stages 0
set split {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    if {![dict exists $in_chain [$inst getName]]} {
        lappend left_out [$inst getName]
    }
    if {![string match $sync_first_stage [$inst getName]]} {
        continue
    }
    incr first_stages
    set follower [chain_next [[$inst findITerm QN] getNet] ""]
    if {$follower eq "" || ![drives_data_input $inst $follower]} {
        lappend split [$inst getName]
    }
}
verdict chains_complete [expr {![llength $left_out]}] "[llength $left_out] scan flops in no chain [lrange $left_out 0 4]"
verdict synchronizers [expr {$first_stages > 0 && ![llength $split]}] \
    "$first_stages first stages, [llength $split] not followed by their second stage [lrange $split 0 4]"

puts "check_floorplan: $checks checks, $misses misses"
exit [expr {$misses ? 1 : 0}]
