# Top clock trees

source flow/acb_top/setup.tcl
source flow/acb_top/clocks.tcl
open_stage 3_4_detail_place
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_buffer BUFx12_ASAP7_75t_L
set buffer_master [[ord::get_db] findMaster $clock_buffer]

# Estimate clock wires on M5
# The platform's clock figure is 51 ohm/um, and M5 has 19.
set_wire_rc -clock -layer M5

# Note the clk_core registers before the tree
set core_registers [core_registers $block]
puts "top: [llength $core_registers] registers of the top on clk_core"

# Take the partitions and the SRAMs off clk_core
# The tree builder would put them on a macro tree of their own, clocked apart from the registers. The partitions get
# the trunk below, and each SRAM a delayed branch of it.
set core_net [$block findNet clk_core]
set partition_pins {}
set sram_pins {}
foreach iterm [$core_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "acb_link"} {
        lappend partition_pins $iterm
        $iterm disconnect
    } elseif {[$master getName] eq "fakeram_256x128"} {
        lappend sram_pins $iterm
        $iterm disconnect
    }
}
puts "top: [llength $partition_pins] partition and [llength $sram_pins] SRAM clock pins taken off clk_core"

# Build the register trees of clk_core and cfg_clk
# The rx clocks reach only their partition and get no tree.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
    -balance_levels -distance_between_buffers 60 -repair_clock_nets -apply_ndr none
detailed_placement
set ::clock_tree_built 1
read_sdc flow/acb_top/acb_top_flow.sdc
estimate_parasitics -placement
lassign [core_arrivals $core_registers] register_mean register_min register_max
puts [format "top: register tree %.1f to %.1f ps, mean %.1f ps" $register_min $register_max $register_mean]

# Put a buffer between a clock net and all its loads
proc buffer_loads {net master name} {
    global block
    set loads {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    return $output
}

# Pad the early leaves of the register tree
# The builder left about 100 ps between its earliest and latest leaves at SS. Each leaf whose registers arrive more
# than 15 ps before the 97th percentile of the first arrivals gets one BUFx4 in front of its loads, a round at a time,
# which brings the spread to about 45 ps. The percentile stays fixed, so the rounds cannot chase their own delay.
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set register_set {}
foreach name $core_registers {
    dict set register_set $name 1
}
set first_arrivals [lsort -real [lmap name $core_registers {pin_name_arrival $name/CLK max}]]
set pad_target [lindex $first_arrivals [expr {int(0.97 * [llength $first_arrivals])}]]
set padded_total 0
for {set round 0} {$round < 6} {incr round} {
    set early {}
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set times {}
        foreach iterm [$net getITerms] {
            set load [[$iterm getInst] getName]
            if {[dict exists $register_set $load] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend times [pin_name_arrival $load/CLK max]
            }
        }
        if {[llength $times] && [tcl::mathop::+ {*}$times] / [llength $times] < $pad_target - 15.0} {
            lappend early $net
        }
    }
    puts [format "top: pad round %d, %d leaves more than 15 ps before %.1f ps" $round [llength $early] $pad_target]
    if {![llength $early]} {
        break
    }
    foreach net $early {
        buffer_loads $net $pad_master clk_core_pad_${round}_$padded_total
        incr padded_total
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
lassign [core_arrivals $core_registers] register_mean register_min register_max
puts [format "top: padded register tree %.1f to %.1f ps, mean %.1f ps, %d pad buffers" \
    $register_min $register_max $register_mean $padded_total]

# Hang each SRAM on the free-running part of the register tree
# A branch from the trunk tracks the corners as its long wires do, and the registers as their cells do: at SS it came
# 50 ps before the registers and at FF within them, so the SRAMs' 50 ps input hold took strings of delay cells that
# then broke setup at SS. A branch from a buffer of the register tree near the SRAM shares that buffer's path with
# the registers, so both track the corners alike and the common path takes the derate out. Only nets that no clock
# gate drives qualify, since the SRAM's clock runs free. The branch starts from the net whose driver is near the SRAM
# and whose arrival leaves room for the branch buffer before the target, and the delay loop below fills the rest.
set sram_target [expr {$register_min - 30.0}]
set free_nets {}
set pending [list $core_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend free_nets [list $output [$inst findITerm Y]]
            lappend pending $output
        }
    }
}
puts "top: [llength $free_nets] free-running nets in the register tree"
set sram_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_branches {}
foreach iterm $sram_pins {
    set box [$iterm getBBox]
    set pin_x [expr {[$box xMin] / double($units)}]
    set pin_y [expr {[$box yMin] / double($units)}]
    set best {}
    set best_cost 1e9
    foreach entry $free_nets {
        lassign $entry net driver
        set arrival [pin_arrival $driver]
        if {$arrival + 40.0 > $sram_target} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x / double($units) - $pin_x) + abs($y / double($units) - $pin_y)}]
        # A micron of wire and two picoseconds of delay buffering weigh alike
        set cost [expr {$distance + 0.5 * ($sram_target - 40.0 - $arrival)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $net $arrival $distance]
        }
    }
    if {![llength $best]} {
        error "no free-running net of the register tree arrives before [format %.1f $sram_target] ps"
    }
    lassign $best tap tap_arrival tap_distance
    set sram [[$iterm getInst] getName]
    regsub -all {[^A-Za-z0-9]+} $sram _ label
    set branch [odb::dbNet_create $block clk_core_sram_$label]
    $branch setSigType CLOCK
    set inst [odb::dbInst_create $block $sram_master clk_core_sram_${label}_buffer]
    $inst setLocation [$box xMin] [expr {[$box yMin] - round(3.0 * $units)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $tap
    [$inst findITerm Y] connect $branch
    $iterm connect $branch
    lappend sram_branches $iterm
    puts [format "top: %s clocked from %s (%.1f ps, %.1f um away)" $sram [$tap getName] $tap_arrival $tap_distance]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Place a buffer of the trunk
proc trunk_buffer {name x y input output} {
    global block units buffer_master
    set inst [odb::dbInst_create $block $buffer_master ${name}_buffer]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# Build the clk_core trunk to the partitions
# Eight pins in a row call for two levels of branches, at two pitches and one, over a vertical stem from the south
# pin. Each branch point stands midway between the pins that it feeds, so every pin sees the same wire and the same buffers. The trunk
# runs just below the partitions, in the free strips between the SRAMs.
set link_pins {}
foreach iterm $partition_pins {
    set box [$iterm getBBox]
    lappend link_pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {[$box yMin] / double($units)}] $iterm]
}
set link_pins [lsort -real -index 0 $link_pins]
set branch_y [expr {[lindex $link_pins 0 1] - 4.0}]
set port_box [[$block findBTerm clk_core] getBBox]
set stem_x [expr {([lindex $link_pins 0 0] + [lindex $link_pins end 0]) / 2.0}]
set stem_y [expr {[$port_box yMax] / double($units) + 2.0}]

set stem_net [clock_net clk_core_trunk_stem]
trunk_buffer clk_core_trunk_root $stem_x $stem_y $core_net $stem_net
set top_net [clock_net clk_core_trunk_top]
trunk_buffer clk_core_trunk_top $stem_x $branch_y $stem_net $top_net
set level_nets [list $top_net]
set level_points [list $stem_x]
set pitch [expr {([lindex $link_pins end 0] - [lindex $link_pins 0 0]) / 7.0}]
foreach level {1 2} offset [list [expr {2 * $pitch}] $pitch] {
    set next_nets {}
    set next_points {}
    set branch 0
    foreach net $level_nets x $level_points {
        foreach side {-1 1} {
            set branch_x [expr {$x + $side * $offset}]
            set output [clock_net clk_core_trunk_${level}_$branch]
            trunk_buffer clk_core_trunk_${level}_$branch $branch_x $branch_y $net $output
            lappend next_nets $output
            lappend next_points $branch_x
            incr branch
        }
    }
    set level_nets $next_nets
    set level_points $next_points
}
foreach link_pin $link_pins {
    lassign $link_pin x y iterm
    set nearest [lindex [lsort -real -index 0 [lmap net $level_nets point $level_points {
        list [expr {abs($point - $x)}] $net
    }]] 0 1]
    $iterm connect $nearest
}
foreach net $level_nets {
    if {[llength [$net getITerms]] != 3} {
        error "trunk net [$net getName] feeds [expr {[llength [$net getITerms]] - 1}] partitions, not two"
    }
}

# Put double width and spacing on the trunk
create_ndr -name clock_trunk -spacing {M5:M7:2S} -width {M5:M7:2W}
foreach net [$block getNets] {
    if {[string match clk_core_trunk_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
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
    set output [clock_net rx_clk${link}_buffered]
    $iterm disconnect
    $iterm connect $output
    trunk_buffer rx_clk${link}_port $x $y $port_net $output
}
global_connect

# Legalize the new buffers
detailed_placement
estimate_parasitics -placement

# Balance the trunk against the registers
# The partitions' flops lag their clk_core pin by the insertion that their Liberty gives. A buffer near the root of
# the trunk or of the register tree, whichever is early, closes the gap to within half a buffer delay.
set internal [partition_insertion $::env(TOP_LINK_LIB_SLOW)]
for {set round 0} {$round < 12} {incr round} {
    lassign [core_arrivals $core_registers] register_mean register_min register_max
    set link_arrivals [lmap link_pin $link_pins {pin_arrival [lindex $link_pin 2]}]
    set link_mean [expr {[tcl::mathop::+ {*}$link_arrivals] / [llength $link_arrivals] + $internal}]
    set gap [expr {$register_mean - $link_mean}]
    puts [format "top: balance round %d registers %.1f ps, partition flops %.1f ps, gap %.1f ps" \
        $round $register_mean $link_mean $gap]
    if {abs($gap) < 10.0} {
        break
    }
    if {$gap > 0} {
        set root [$block findInst clk_core_trunk_root_buffer]
        set input [[$root findITerm A] getNet]
        set delayed [clock_net clk_core_trunk_delay_$round]
        [$root findITerm A] disconnect
        [$root findITerm A] connect $delayed
        lassign [$root getLocation] x y
        trunk_buffer clk_core_trunk_delay_$round [expr {$x / double($units)}] [expr {$y / double($units) + 1.0}] \
            $input $delayed
        assign_ndr -ndr clock_trunk -net [$delayed getName]
    } else {
        set delayed [clock_net clk_core_register_delay_$round]
        set loads {}
        foreach iterm [$core_net getITerms] {
            set name [[$iterm getInst] getName]
            if {$name ne "clk_core_trunk_root_buffer" && ![string match clk_core_trunk_delay_* $name]} {
                lappend loads $iterm
            }
        }
        foreach load $loads {
            $load disconnect
            $load connect $delayed
        }
        lassign [[[lindex $loads 0] getInst] getLocation] x y
        trunk_buffer clk_core_register_delay_$round [expr {$x / double($units)}] [expr {$y / double($units) + 1.0}] \
            $core_net $delayed
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# Delay each SRAM branch to the early end of the registers
# An SRAM clocked 30 ps before the earliest register keeps the flat skew within 75 ps of the registers' latest
# arrival and leaves its 50 ps input hold less to cover. Each round adds one BUFx4 in front of the SRAM's clock pin.
# The target stays the one taken after padding, 30 ps before the earliest register; a register delay added by the
# balance moves the SRAMs with the registers.
for {set round 0} {$round < 12} {incr round} {
    set early {}
    foreach iterm $sram_branches {
        if {[pin_arrival $iterm] < $sram_target - 8.0} {
            lappend early $iterm
        }
    }
    puts [format "top: SRAM round %d, %d SRAMs more than 8 ps before %.1f ps" $round [llength $early] $sram_target]
    if {![llength $early]} {
        break
    }
    foreach iterm $early {
        regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _ label
        buffer_loads [$iterm getNet] $pad_master clk_core_sram_${label}_delay_$round
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
foreach iterm $sram_branches {
    puts [format "top: %s clock at %.1f ps" [[$iterm getInst] getName] [pin_arrival $iterm]]
}

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc flow/acb_top/acb_top_flow.sdc
estimate_parasitics -placement
report_tree 4_1_cts_tree $core_registers $link_pins $internal

# Repair setup, then hold at both corners
# About 2,500 scan inputs and every SRAM input are short of hold, by up to 50 ps. A BUFx2 gives about 10 ps at FF,
# and with buffers alone one run took 20,000 of them, so the kit's delay cells are freed for hold repair only. The
# buffer cap is raised above its default of a fifth of the cells (RSZ-0060), and the SDC's hold uncertainty is the
# only hold margin. HB4xp67 stays out: at SS it takes 110 to 170 ps, and a string of them that hold repair put on an
# SRAM's write data at FF missed setup by 80 ps once the wires were routed. Hold repair also keeps 40 ps of setup
# slack as a margin for the routed wires.
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R \
    HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R}]
repair_timing -hold -setup_margin 40 -hold_margin 0 -max_buffer_percent 60
set_dont_use [get_lib_cells {HB*xp67_ASAP7*}]

# Legalize the repair buffers and connect their supplies
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tree 4_1_cts $core_registers $link_pins $internal
report_slack 4_1_cts
save_stage 4_1_cts
