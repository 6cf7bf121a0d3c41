# Top routed ECO: larger clock buffers for the few register clock pins that the gate finds over its edge limit

# Read the step's routed database and its extraction at both corners
# The step runs in two parts, as the slew and hold steps do: this one sizes the clock buffers up, legalizes them and
# routes their nets globally, then the open-net step (flow/acb_top/eco_open.tcl) routes the listed nets on the same
# folder's database.
source flow/acb_top/setup.tcl
source flow/acb_top/clocks.tcl
set ::clock_tree_built 1
open_stage 5_2_route
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_2_route.spef
}

# The tree's LVT buffers, smallest first, as a round of the ECO sizes them (flow/acb_top/hold_eco.tcl)
set clock_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# List the drivers of the register clock pins over the limit
# The gate holds every register clock pin to 58 ps at SS (flow/acb_top/eco_check.tcl); the step sizes for 57 ps, so
# that the new route keeps a little room. Sizing a buffer keeps its wires, so the extracted figures stay valid while
# it times again.
set clock_slew_limit 57.0
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}
proc slow_drivers {} {
    global registers clock_slew_limit
    set drivers {}
    foreach inst $registers {
        set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
        if {$slew <= $clock_slew_limit} {
            continue
        }
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend drivers [[$iterm getInst] getName] [list [$inst getName]/CLK $slew]
            }
        }
    }
    return $drivers
}

# Size each such buffer up one step and time again, four passes at most
# More than 10 buffers, or a driver that is no buffer of the tree or has no larger size, stops the step: that needs a
# split or a new buffer, which is a round's work.
set sized {}
global_route -start_incremental
for {set pass 0} {$pass < 4} {incr pass} {
    set drivers [slow_drivers]
    if {![dict size $drivers]} {
        break
    }
    if {[dict size $drivers] > 10} {
        error "clock slew fix: [dict size $drivers] clock buffers drive pins over $clock_slew_limit ps"
    }
    dict for {name pins} $drivers {
        set master [[[$block findInst $name] getMaster] getName]
        set at [lsearch -exact $clock_sizes $master]
        if {$at < 0} {
            error "clock slew fix: $name ($master) drives [llength $pins] pins over $clock_slew_limit ps and is no\
                buffer of the tree"
        }
        if {$at == [llength $clock_sizes] - 1} {
            error "clock slew fix: $name ($master) drives [llength $pins] pins over $clock_slew_limit ps and has no\
                larger size"
        }
        set larger [lindex $clock_sizes [expr {$at + 1}]]
        replace_cell $name $larger
        dict set sized $name $larger
        lassign [lindex [lsort -decreasing -real -index 1 $pins] 0] worst_pin worst_slew
        puts [format "clock slew fix: pass %d, %s from %s to %s for %d pins, worst %s at %.1f ps" \
            $pass $name $master $larger [llength $pins] $worst_pin $worst_slew]
    }
}
if {[dict size [slow_drivers]]} {
    error "clock slew fix: register clock pins still over $clock_slew_limit ps after four passes"
}
if {![dict size $sized]} {
    error "clock slew fix: no register clock pin over $clock_slew_limit ps, so the gate's miss is not this step's"
}

# Legalize the sized buffers alone, a site clear of their neighbours
set locked {}
set changed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM}} {
        continue
    }
    if {[dict exists $sized [$inst getName]]} {
        lappend changed $inst
        dpl::set_padding_inst $inst 1 1
    } else {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
}
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

# Route the nets of the sized buffers globally again and list them for the open-net step
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
}
set nets [lsort -unique $nets]
foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
global_connect
set channel [open $build/clock_nets.txt w]
foreach name $nets {
    puts $channel "eco_check: open $name"
}
close $channel
save_stage 5_2_route
puts "report: 5_3_clock_slew_fix cells [dict size $sized] nets [llength $nets]"
