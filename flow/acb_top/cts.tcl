# Top clock trees

source flow/acb_top/setup.tcl
source flow/acb_top/clocks.tcl
open_stage 3_4_detail_place
set_routing_layers -signal M2-M7 -clock M6-M7

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]
set tap_master BUFx24_ASAP7_75t_L
set stub_master BUFx12_ASAP7_75t_L

# Estimate clock wires as double-width M6
# The distribution's wires are M6 and M7 at double width, and the local trees' upper nets route on M6 and M7 too.
# With M5's figure the distribution read about 60 ps slower than the centre's short branch, and the tap
# equalization would have delayed the centre taps by that much.
set_wire_rc -clock -resistance 0.0075 -capacitance 0.185

# Note the clk_core registers before the tree
set core_registers [core_registers $block]
puts "top: [llength $core_registers] registers of the top on clk_core"

# Take every load off clk_core
set core_net [$block findNet clk_core]
set register_loads {}
set partition_pins {}
set sram_pins {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq "acb_link"} {
        lappend partition_pins $iterm
    } elseif {$master eq "fakeram_256x128"} {
        lappend sram_pins $iterm
    } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
        lappend register_loads $iterm
    } else {
        error "clk_core drives [[$iterm getInst] getName] ($master), which the distribution has no place for"
    }
}
foreach iterm [concat $register_loads $partition_pins $sram_pins] {
    $iterm disconnect
}
puts "top: [llength $register_loads] registers and clock gates, [llength $partition_pins] partition and\
    [llength $sram_pins] SRAM clock pins taken off clk_core"

# Place a clock buffer and its output net
# The net takes a name of its own, because sta misreads a SPEF whose net shares its driver's name.
proc clock_buffer {name master x y input} {
    global block units db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Find the slice columns
# A slice's logic lies between its own SRAM and the next one, so links 0 to 2 take the midpoint of those edges and
# link 3 the same pitch on. Links 4 to 7 mirror links 0 to 3 about the die's centre line.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
set sram_boxes [lsort -real -index 0 [lmap iterm $sram_pins {
    set box [[$iterm getInst] getBBox]
    list [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]
}]]
set pitch [expr {[lindex $sram_boxes 1 0] - [lindex $sram_boxes 0 0]}]
set first_column [expr {([lindex $sram_boxes 0 1] + [lindex $sram_boxes 1 0]) / 2.0}]
set columns {}
foreach k {0 1 2 3} {
    lappend columns [expr {$first_column + $k * $pitch}]
}
foreach k {3 2 1 0} {
    lappend columns [expr {2.0 * $centre_x - [lindex $columns $k]}]
}
puts "top: slice columns [join [lmap x $columns {format %.2f $x}]] um, centre [format %.2f $centre_x] um"

# Build the distribution tree in the south band
# Every branch point stands midway between the two points that it feeds, so every slice's taps see the same wire and
# the same buffers. The centre's taps hang on a branch of their own from the root, with as many buffers and shorter
# wires, so that both share all but their tap buffer.
set spine_y 27.0
set north_y 80.0
set south_y 20.0
set port_box [[$block findBTerm clk_core] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}]
set trunk [clock_buffer clk_core_root $tap_master $port_x 2.0 $core_net]
set level1 {}
foreach side {w e} x [list [expr {([lindex $columns 0] + [lindex $columns 3]) / 2.0}] \
        [expr {([lindex $columns 4] + [lindex $columns 7]) / 2.0}]] {
    lappend level1 [clock_buffer clk_core_branch1_$side $tap_master $x $spine_y $trunk]
}
set level2 {}
foreach pair {{0 1} {2 3} {4 5} {6 7}} parent {0 0 1 1} {
    lassign $pair a b
    set x [expr {([lindex $columns $a] + [lindex $columns $b]) / 2.0}]
    lappend level2 [clock_buffer clk_core_branch2_$a$b $tap_master $x $spine_y [lindex $level1 $parent]]
}
set centre1 [clock_buffer clk_core_branch1_c $tap_master $centre_x $spine_y $trunk]
set centre2 [clock_buffer clk_core_branch2_c $tap_master $centre_x [expr {$spine_y + 2.0}] $centre1]

# Place the taps
# A north tap per slice and one for the centre serve the middle band. South taps serve the south band under links 3
# to 5, where its logic lies; its few registers further out go to the nearest north tap, since a tap with a handful
# of registers would need a long delay chain to meet the others.
set taps {}
foreach k {0 1 2 3 4 5 6 7} {
    set x [lindex $columns $k]
    set input [lindex $level2 [expr {$k / 2}]]
    lappend taps [list n$k $x $north_y $input]
    if {$k >= 3 && $k <= 5} {
        lappend taps [list s$k $x $south_y $input]
    }
}
lappend taps [list nc $centre_x $north_y $centre2]
set tap_nets {}
foreach tap $taps {
    lassign $tap name x y input
    dict set tap_nets $name [clock_buffer clk_core_tap_$name $tap_master $x $y $input]
    dict set tap_points $name [list $x $y]
    dict set tap_sources $name $input
}

# Split clock gates whose registers lie far apart
# A gate's registers can lie on both sides of a slice (run top-13: link 0's 128 lane registers over 178 um), and the
# tree behind such a gate took about 200 ps, which set the tap target and so every register's insertion. Its
# registers, in order of x, are cut at the widest gap that leaves at least eight registers on each side or is itself
# over 20 um, and among gaps within 0.5 um of the widest at the one nearest the middle by count, the widest group
# first, until none spans more than 60 um in x, with four groups at most. The original gate keeps the group nearest
# its enable driver, and each other group, in order of x, gets a copy with the same inputs, named after its gate and
# numbered from 1 for each gate. Every gate and copy stands at its group's centre, outside the macros and blockages,
# before the taps are chosen, so that each hangs on the tap nearest its own registers. A group left over 60 um by the
# cap or by the smallest group is reported.
set split_span 60.0
set split_cap 4
set split_smallest 8
set lone_gap 20.0
set gap_tolerance 0.5
proc span_of {group} {
    return [expr {[lindex $group end 0] - [lindex $group 0 0]}]
}
proc split_groups {points span cap smallest} {
    global lone_gap gap_tolerance
    set groups [list $points]
    set done {}
    while {[llength $groups] < $cap} {
        set widest -1
        set widest_span $span
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set group_span [span_of [lindex $groups $index]]
            if {[lsearch -exact $done $index] < 0 && $group_span > $widest_span} {
                set widest $index
                set widest_span $group_span
            }
        }
        if {$widest < 0} {
            break
        }
        set group [lindex $groups $widest]
        set count [llength $group]
        set cuts {}
        for {set index 1} {$index < $count} {incr index} {
            set gap [expr {[lindex $group $index 0] - [lindex $group [expr {$index - 1}] 0]}]
            if {($index >= $smallest && $count - $index >= $smallest) || $gap > $lone_gap} {
                lappend cuts [list $index $gap]
            }
        }
        set cut 0
        if {[llength $cuts]} {
            set widest_gap [lindex [lsort -real -index 1 $cuts] end 1]
            set best_offset $count
            foreach item $cuts {
                lassign $item index gap
                if {$gap >= $widest_gap - $gap_tolerance && abs(2 * $index - $count) < $best_offset} {
                    set cut $index
                    set best_offset [expr {abs(2 * $index - $count)}]
                }
            }
        }
        if {!$cut} {
            lappend done $widest
            continue
        }
        set groups [lreplace $groups $widest $widest [lrange $group 0 [expr {$cut - 1}]] [lrange $group $cut end]]
        set done [lmap index $done {expr {$index > $widest ? $index + 1 : $index}}]
    }
    return $groups
}

# Keep a point out of the macros with their halos and out of the placement blockages
# The point goes to the nearest place on a box edge that no box covers and that lies in the core.
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] / double($units) - 2.5}] [expr {[$box yMin] / double($units) - 2.5}] \
            [expr {[$box xMax] / double($units) + 2.5}] [expr {[$box yMax] / double($units) + 2.5}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
set core_box [$block getCoreArea]
set core_edges [list [expr {[$core_box xMin] / double($units)}] [expr {[$core_box yMin] / double($units)}] \
    [expr {[$core_box xMax] / double($units) - 2.0}] [expr {[$core_box yMax] / double($units) - 2.0}]]
proc covered {x y} {
    global keep_out
    foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}
proc outside_macros {x y} {
    global keep_out core_edges
    if {![covered $x $y]} {
        return [list $x $y]
    }
    lassign $core_edges core_x0 core_y0 core_x1 core_y1
    set best {}
    set best_distance 1e9
    foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
            lassign $point px py
            if {$px < $core_x0 || $px > $core_x1 || $py < $core_y0 || $py > $core_y1 || [covered $px $py]} {
                continue
            }
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {$distance < $best_distance} {
                set best $point
                set best_distance $distance
            }
        }
    }
    if {![llength $best]} {
        error "no place outside the macros near $x $y um"
    }
    return $best
}
proc group_centre {group} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    return [outside_macros $x $y]
}
proc place_at {inst x y} {
    global units
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
}

# Split each gate and place its groups
set copies 0
set split_gates 0
set wide_groups 0
foreach iterm $register_loads {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        puts "top: clock gate [$gate getName] drives nothing"
        continue
    }
    set points {}
    foreach sink [$gated getITerms] {
        if {[$sink isInputSignal]} {
            lassign [[$sink getInst] getLocation] x y
            lappend points [list [expr {$x / double($units)}] [expr {$y / double($units)}] $sink]
        }
    }
    if {![llength $points]} {
        puts "top: clock gate [$gate getName] drives no register"
        continue
    }
    set groups [split_groups [lsort -real -index 0 $points] $split_span $split_cap $split_smallest]
    foreach group $groups {
        if {[span_of $group] > $split_span} {
            puts [format "top: clock gate %s has a group of %d registers over %.1f um" [$gate getName] \
                [llength $group] [span_of $group]]
            incr wide_groups
        }
    }

    # A gate that is not split goes to its registers' centre as well
    if {[llength $groups] < 2} {
        place_at $gate {*}[group_centre [lindex $groups 0]]
        continue
    }
    incr split_gates

    # The gate keeps the group nearest its enable driver, or its own place where a port drives the enable
    lassign [$gate getLocation] driver_x driver_y
    set driver_x [expr {$driver_x / double($units)}]
    set driver_y [expr {$driver_y / double($units)}]
    set enable [[$gate findITerm ENA] getNet]
    foreach driver [expr {$enable eq "NULL" ? {} : [$enable getITerms]}] {
        if {[$driver isOutputSignal]} {
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set driver_x [expr {$driver_x / double($units)}]
            set driver_y [expr {$driver_y / double($units)}]
        }
    }
    set kept 0
    set kept_distance 1e9
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [group_centre [lindex $groups $index]] x y
        set distance [expr {hypot($x - $driver_x, $y - $driver_y)}]
        if {$distance < $kept_distance} {
            set kept $index
            set kept_distance $distance
        }
    }
    lassign [group_centre [lindex $groups $kept]] x y
    place_at $gate $x $y
    puts [format "top: clock gate %s split, keeps %d registers at %.1f %.1f um" [$gate getName] \
        [llength [lindex $groups $kept]] $x $y]

    # Each other group gets a copy
    set part 0
    foreach group [lreplace $groups $kept $kept] {
        set name [$gate getName]_part[incr part]
        incr copies
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        lassign [group_centre $group] x y
        place_at $copy $x $y
        foreach pin {ENA SE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$copy findITerm $pin] connect $net
            }
        }
        set output [odb::dbNet_create $block ${name}_gclk]
        $output setSigType CLOCK
        [$copy findITerm GCLK] connect $output
        foreach point $group {
            set sink [lindex $point 2]
            $sink disconnect
            $sink connect $output
        }
        lappend register_loads [$copy findITerm CLK]
        puts [format "top: clock gate %s split, %d registers at %.1f %.1f um to %s" [$gate getName] [llength $group] \
            $x $y $name]
    }
}
puts "top: $split_gates clock gates split, $copies copies, $wide_groups groups over $split_span um"

# Size the clock gates up
# An ICGx1 drives the wire to its tree's first buffer with about 130 ps of slew once the leaf nets are routed on M2 to
# M4, where the tree stage's estimate saw little (run top-13's global routes: 77.5 ps in u_deskew5's lane 3 gate, the
# latest register at 597.9 ps), so every gate takes the x3 drive before its tree is built.
set gate_size [$db findMaster ICGx3_ASAP7_75t_L]
set sized 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_size
        incr sized
    }
}
puts "top: $sized clock gates sized to ICGx3_ASAP7_75t_L"

# Hang each register and clock gate on its nearest tap
dict for {name net} $tap_nets {
    dict set tap_registers $name {}
}
foreach iterm $register_loads {
    lassign [[$iterm getInst] getLocation] x y
    set x [expr {$x / double($units)}]
    set y [expr {$y / double($units)}]
    set best ""
    set best_distance 1e9
    dict for {name point} $tap_points {
        lassign $point tap_x tap_y
        set distance [expr {hypot($x - $tap_x, $y - $tap_y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    $iterm connect [dict get $tap_nets $best]
    dict lappend tap_loads $best [[$iterm getInst] getName]
}
set register_set {}
foreach name $core_registers {
    dict set register_set $name 1
}
dict for {name loads} $tap_loads {
    puts "top: tap $name at [join [lmap v [dict get $tap_points $name] {format %.1f $v}]] um, [llength $loads] loads"
}

# Put double width and spacing on the distribution
create_ndr -name clock_distribution -spacing {M6:M7:2S} -width {M6:M7:2W}
foreach net [$block getNets] {
    if {[regexp {^clk_core_(root|branch)} [$net getName]]} {
        assign_ndr -ndr clock_distribution -net [$net getName]
    }
}

# Give each rx clock a port buffer beside its partition
# The partition covers the core under its pin, so the buffer stands in the channel west of the partition.
foreach link {0 1 2 3 4 5 6 7} {
    set port_net [[$block findBTerm rx_clk$link] getNet]
    set iterm [lindex [$port_net getITerms] 0]
    set partition [[$iterm getInst] getBBox]
    set x [expr {[$partition xMin] / double($units) - 4.5}]
    set y [expr {[$partition yMax] / double($units) - 3.0}]
    $iterm disconnect
    $iterm connect [clock_buffer rx_clk${link}_port BUFx12_ASAP7_75t_L $x $y $port_net]
}
global_connect
detailed_placement

# Build the local trees from the taps and behind the clock gates, and the cfg_clk tree from its pin
# One call takes every root, because a second call in the same session fails in the builder's characterization
# (CTS-0065). Dummy loads stay out, because the builder takes them from every threshold voltage.
set root_nets [lmap net [dict values $tap_nets] {$net getName}]
foreach iterm $register_loads {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend root_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend root_nets cfg_clk
# Clusters of up to 32 registers within 50 um, and of up to 8 clock gates within 60 um, keep a gate's registers two
# levels under it and the gates two levels under their tap, where clusters of 16 within 30 um gave three of each.
# The builder's repair of the root nets takes buffers of any threshold voltage (run top-10: an SLVT BUFx6f on the
# cfg_clk net from its pin), so the RVT and SLVT cells are barred while it runs, and the stage's own list comes back.
set_dont_use [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}]
clock_tree_synthesis -clk_nets [join $root_nets " "] -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 32 -sink_clustering_max_diameter 50 \
    -macro_clustering_size 8 -macro_clustering_max_diameter 60 -balance_levels \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load
unset_dont_use [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
detailed_placement
set ::clock_tree_built 1
read_sdc flow/acb_top/acb_top_flow.sdc
estimate_parasitics -placement

# Find the registers under a clock net
proc registers_below {net} {
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(ICG|BUF)} $master]} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend registers [$inst getName]
            }
        }
    }
    return $registers
}

# Mean, least and most arrival at a tap's registers
proc tap_arrival {name} {
    global tap_nets
    sta::worst_slack_cmd max
    set times [lmap register [registers_below [dict get $tap_nets $name]] {pin_name_arrival_now $register/CLK max}]
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [llength $times]]
}

dict for {name net} $tap_nets {
    set tap_inst [$block findInst clk_core_tap_$name]
    lassign [tap_arrival $name] mean least most count
    puts [format "top: tap %-3s input %.1f ps, %d registers %.1f to %.1f ps, mean %.1f ps" $name \
        [pin_arrival [$tap_inst findITerm A]] $count $least $most $mean]
}
lassign [core_arrivals $core_registers] register_mean register_min register_max
puts [format "top: registers %.1f to %.1f ps, mean %.1f ps" $register_min $register_max $register_mean]

# Put a buffer in front of a pin, on the pin's net
proc buffer_before {iterm master name x y} {
    global block
    set net [$iterm getNet]
    $iterm disconnect
    set output [clock_buffer $name $master $x $y $net]
    $iterm connect $output
    return $output
}

proc tap_middle {name} {
    lassign [tap_arrival $name] mean least most
    return $mean
}

proc legalize_clock_cells {} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# Split the registers under a clock net into gated and ungated ones
proc gated_split {net} {
    set gated {}
    set ungated {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net behind_gate
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend nets [list [[$inst findITerm GCLK] getNet] 1]
            } elseif {[string match BUF* $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] $behind_gate]
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                if {$behind_gate} {
                    lappend gated [$inst getName]
                } else {
                    lappend ungated [$inst getName]
                }
            }
        }
    }
    return [list $gated $ungated]
}

proc middle_arrival {registers} {
    sta::worst_slack_cmd max
    set times [lmap register $registers {pin_name_arrival_now $register/CLK max}]
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# List the branches of a tap: each clock gate, and each subtree that no gate drives
# A branch is its input pin and the registers under it.
proc tap_branches {net} {
    set branches {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(ICG|BUF)} [[$inst getMaster] getName]]} {
                continue
            }
            set gate [string match ICG* [[$inst getMaster] getName]]
            set output [$inst findITerm [expr {$gate ? "GCLK" : "Y"}]]
            lassign [gated_split [$output getNet]] gated ungated
            if {$gate} {
                lappend branches [list $iterm [concat $gated $ungated]]
            } elseif {![llength $gated]} {
                lappend branches [list $iterm $ungated]
            } else {
                lappend nets [$output getNet]
            }
        }
    }
    return $branches
}

# Balance the branches of each tap
# The builder balances neither a clock gate's registers against the ungated registers of its tap nor one gate's
# tree against another's, and a tap's branches came 80 ps apart (32 registers behind a gate against 128). Each branch
# gets delay buffers in front of its input, a count computed from its gap to the tap's latest branch. The first
# pass takes a buffer for 26 ps, a little more than it gives, and the second adds or takes out one where a branch is
# still off by more than half the delay that its buffers gave.
set delay_master BUFx12_ASAP7_75t_L
set balance_serial 0
proc delay_branch {iterm count} {
    global delay_master units balance_serial
    lassign [[$iterm getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        buffer_before $iterm $delay_master clk_core_balance_[incr balance_serial] \
            [expr {$x / double($units)}] [expr {$y / double($units) + 1.0}]
    }
}

# Take out the balance buffer next to a branch input
proc undelay_branch {iterm} {
    set driver [net_driver [$iterm getNet]]
    set input [[$driver findITerm A] getNet]
    set output [$iterm getNet]
    $iterm disconnect
    $iterm connect $input
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

proc branch_middles {} {
    global tap_nets
    sta::worst_slack_cmd max
    set middles {}
    dict for {name net} $tap_nets {
        foreach branch [tap_branches $net] {
            lassign $branch iterm registers
            dict set middles [lindex $registers 0] [list $name $iterm [middle_arrival $registers]]
        }
    }
    return $middles
}

set before [branch_middles]
set references {}
dict for {key entry} $before {
    lassign $entry name iterm middle
    if {![dict exists $references $name] || $middle > [lindex [dict get $before [dict get $references $name]] 2]} {
        dict set references $name $key
    }
}
set counts {}
dict for {key entry} $before {
    lassign $entry name iterm middle
    set count [expr {int(([lindex [dict get $before [dict get $references $name]] 2] - $middle) / 26.0)}]
    dict set counts $key $count
    delay_branch $iterm $count
}
legalize_clock_cells

# Correct each branch against its tap's latest branch, which kept no buffer
proc reference_targets {middles} {
    global references
    set targets {}
    dict for {name key} $references {
        dict set targets $name [lindex [dict get $middles $key] 2]
    }
    return $targets
}
set after [branch_middles]
set targets [reference_targets $after]
set added 0
set removed 0
dict for {key entry} $after {
    lassign $entry name iterm middle
    set count [dict get $counts $key]
    set each [expr {$count ? ($middle - [lindex [dict get $before $key] 2]) / $count : 24.0}]
    set gap [expr {[dict get $targets $name] - $middle}]
    if {$gap > 0.5 * $each} {
        delay_branch $iterm 1
        dict incr counts $key
        incr added
    } elseif {$count && -$gap > 0.5 * $each} {
        undelay_branch $iterm
        dict incr counts $key -1
        incr removed
    }
}
legalize_clock_cells

# Size each branch's last balance buffer to its tap's latest branch
# A buffer step is about 24 ps, so the counts leave a branch up to 12 ps off, and the size of the buffer next to the
# branch input takes most of that out. Each size is judged by the arrival at the branch input.
set final [branch_middles]
set targets [reference_targets $final]
set balance_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
dict for {key entry} $final {
    lassign $entry name iterm middle
    set driver [net_driver [$iterm getNet]]
    if {![string match clk_core_balance_* [$driver getName]]} {
        continue
    }
    set start [pin_arrival $iterm]
    set want [expr {[dict get $targets $name] - $middle}]
    set best [[$driver getMaster] getName]
    set best_error [expr {abs($want)}]
    foreach master $balance_sizes {
        $driver swapMaster [$db findMaster $master]
        set error [expr {abs($want - ([pin_arrival $iterm] - $start))}]
        if {$error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    $driver swapMaster [$db findMaster $best]
}
legalize_clock_cells
puts "top: [tcl::mathop::+ {*}[dict values $counts]] balance buffers on [dict size $counts] branches, $added added\
    and $removed taken out in the second pass"

# Build the stubs to the partitions and SRAMs
# A stub leaves its slice's north tap input and runs to the pin through a chain of buffers, as many as the needed
# delay takes: the partition's flops (pin plus the partition's own insertion) and the SRAM 5 ps early are centred
# on the registers. An SRAM clocked earlier would ease its 50 ps input hold but widen the flat skew by as much. The
# stubs go in before the taps are equalized, since they load the distribution, and are trimmed after it.
set internal [partition_insertion $::env(TOP_LINK_LIB_SLOW)]
set register_middle [tcl::mathfunc::max {*}[lmap name [dict keys $tap_nets] {tap_middle $name}]]
set stub_delay 25.0
proc sink_near {net x y} {
    global units
    set best ""
    set best_distance 1e9
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set distance [expr {abs($sink_x / double($units) - $x) + abs($sink_y / double($units) - $y)}]
            if {$distance < $best_distance} {
                set best $iterm
                set best_distance $distance
            }
        }
    }
    return $best
}
proc sort_by_x {iterms} {
    global units
    return [lmap pair [lsort -real -index 0 [lmap iterm $iterms {
        list [expr {[[$iterm getBBox] xMin] / double($units)}] $iterm
    }]] {lindex $pair 1}]
}
set stubs {}
foreach kind {partition sram} pins [list [sort_by_x $partition_pins] [sort_by_x $sram_pins]] \
        offset [list $internal 5.0] {
    foreach k {0 1 2 3 4 5 6 7} iterm $pins {
        set source [dict get $tap_sources n$k]
        set source_arrival [pin_arrival [sink_near $source {*}[dict get $tap_points n$k]]]
        set needed [expr {$register_middle - $offset - $source_arrival}]
        set count [expr {max(1, round($needed / $stub_delay))}]
        lassign [dict get $tap_points n$k] start_x start_y
        set box [$iterm getBBox]
        set end_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set end_y [expr {[$box yMin] / double($units) - 3.0}]
        set net $source
        for {set index 0} {$index < $count} {incr index} {
            set fraction [expr {($index + 1.0) / $count}]
            set x [expr {$start_x + ($end_x - $start_x) * $fraction}]
            set y [expr {$start_y + 1.0 + ($end_y - $start_y - 1.0) * $fraction}]
            set net [clock_buffer clk_core_${kind}${k}_stub$index $stub_master $x $y $net]
        }
        $iterm connect $net
        dict set stubs $kind$k [list $iterm $count $offset]
    }
}
legalize_clock_cells

# Equalize the taps
# Each tap's registers are centred on those of the latest tap. An early tap gets delay buffers in front of its tap
# buffer, counted as for the branches, and then the tap buffer size that comes nearest.
set middles {}
dict for {name net} $tap_nets {
    dict set middles $name [tap_middle $name]
}
set target [tcl::mathfunc::max {*}[dict values $middles]]
puts [format "top: tap target %.1f ps" $target]
set delays {}
dict for {name middle} $middles {
    set count [expr {int(($target - $middle) / 26.0)}]
    dict set delays $name $count
    delay_branch [[$block findInst clk_core_tap_$name] findITerm A] $count
}
legalize_clock_cells

# Add or take out one delay buffer where a tap is still off by more than half its buffers' delay
dict for {name count} $delays {
    set middle [tap_middle $name]
    set each [expr {$count ? ($middle - [dict get $middles $name]) / $count : 24.0}]
    set input [[$block findInst clk_core_tap_$name] findITerm A]
    if {$target - $middle > 0.5 * $each} {
        delay_branch $input 1
        dict incr delays $name
    } elseif {$count && $middle - $target > 0.5 * $each} {
        undelay_branch $input
        dict incr delays $name -1
    }
}
legalize_clock_cells

# Size each tap buffer to the target
set tap_sizes {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L}
dict for {name count} $delays {
    set tap [$block findInst clk_core_tap_$name]
    set output [$tap findITerm Y]
    set start [pin_arrival $output]
    set middle [tap_middle $name]
    set best [[$tap getMaster] getName]
    set best_error [expr {abs($target - $middle)}]
    foreach master $tap_sizes {
        $tap swapMaster [$db findMaster $master]
        set error [expr {abs($target - ($middle + [pin_arrival $output] - $start))}]
        if {$error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    $tap swapMaster [$db findMaster $best]
    puts [format "top: tap %-3s %d delay buffers, %s, %.1f ps from the target" $name $count $best $best_error]
}
legalize_clock_cells

# Aim the stubs at the equalized registers
lassign [core_arrivals $core_registers] register_mean register_min register_max
foreach {key stub} $stubs {
    lassign $stub iterm count offset
    dict set stubs $key [list $iterm $count [expr {$register_mean - $offset}]]
}

# Shorten each stub that came out late by whole buffers
# The count above takes a buffer's delay from the estimate, so a stub can be a buffer or two long. Each late stub
# loses as many buffers from its end as its own measured delay a buffer gives, and keeps at least one.
foreach {key stub} $stubs {
    lassign $stub iterm count target
    set base clk_core_${key}_stub
    set start [pin_arrival [[$block findInst ${base}0] findITerm A]]
    set end [pin_arrival $iterm]
    set each [expr {($end - $start) / $count}]
    set extra [expr {min($count - 1, round(($end - $target) / $each))}]
    if {$extra < 1} {
        continue
    }
    set keep [expr {$count - $extra}]
    $iterm disconnect
    $iterm connect [$block findNet $base[expr {$keep - 1}]_net]
    for {set index $keep} {$index < $count} {incr index} {
        odb::dbInst_destroy [$block findInst $base$index]
        odb::dbNet_destroy [$block findNet $base${index}_net]
    }
    dict set stubs $key [list $iterm $keep $target]
    puts [format "top: %s stub shortened from %d to %d buffers (%.1f ps a buffer)" $key $count $keep $each]
}
legalize_clock_cells

# Size each stub's last buffer to its target
foreach {key stub} $stubs {
    lassign $stub iterm count target
    set inst [$block findInst [regsub {_net$} [[$iterm getNet] getName] ""]]
    set best [[$inst getMaster] getName]
    set best_error [expr {abs([pin_arrival $iterm] - $target)}]
    foreach master {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
            BUFx4f_ASAP7_75t_L} {
        $inst swapMaster [$db findMaster $master]
        set error [expr {abs([pin_arrival $iterm] - $target)}]
        if {$error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    $inst swapMaster [$db findMaster $best]
    puts [format "top: %s stub of %d buffers, %s last, %.1f ps at the pin against %.1f ps" $key $count $best \
        [pin_arrival $iterm] $target]
}
legalize_clock_cells

# Keep the distribution, taps and stubs where they stand
foreach inst [$block getInsts] {
    if {[regexp {^(clk_core_(root|branch|tap|partition|sram|balance)|rx_clk[0-7]_port)} [$inst getName]]} {
        $inst setPlacementStatus FIRM
        set_dont_touch [$inst getName]
    }
}

# Report the taps and the tree at both corners
dict for {name net} $tap_nets {
    set tap_inst [$block findInst clk_core_tap_$name]
    lassign [tap_arrival $name] mean least most count
    puts [format "top: tap %-3s input %.1f ps, %d registers %.1f to %.1f ps, mean %.1f ps" $name \
        [pin_arrival [$tap_inst findITerm A]] $count $least $most $mean]
}
set link_pins [lmap iterm [sort_by_x $partition_pins] {list 0 0 $iterm}]
report_tree 4_1_cts_tree $core_registers $link_pins $internal

save_stage 4_1_cts
