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
# the trunk below, and each SRAM joins the register tree next to it once that is built.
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
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
    -repair_clock_nets -apply_ndr none

# Place a buffer of the trunk
proc trunk_buffer {name x y input output} {
    global block units buffer_master
    set inst [odb::dbInst_create $block $buffer_master $name]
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

# Hang each SRAM on the register tree leaf nearest its clock pin
foreach iterm $sram_pins {
    set box [$iterm getBBox]
    set net [nearest_leaf $block [$box xMin] [$box yMin] $core_registers]
    $iterm connect $net
    puts "top: [[$iterm getInst] getName] clocked from [$net getName]"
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
    trunk_buffer rx_clk${link}_port_buffer $x $y $port_net $output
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
        set root [$block findInst clk_core_trunk_root]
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
            if {$name ne "clk_core_trunk_root" && ![string match clk_core_trunk_delay_* $name]} {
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

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc flow/acb_top/acb_top_flow.sdc
estimate_parasitics -placement
report_tree 4_1_cts_tree $core_registers $link_pins $internal

# Repair setup, then hold at both corners
# The registers' spread of about 100 ps at FF leaves some 5,000 scan and SRAM inputs short of hold, which took
# 11,000 buffers in one run and stopped at the default cap of a fifth of the cells (RSZ-0060). The cap is raised
# and the SDC's hold uncertainty is the only margin.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 0 -max_buffer_percent 60

# Legalize the repair buffers and connect their supplies
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tree 4_1_cts $core_registers $link_pins $internal
report_slack 4_1_cts
save_stage 4_1_cts
