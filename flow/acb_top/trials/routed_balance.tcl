# Trial: balance the clk_core tree again on the routed wires
# The tree stage balances every clock gate's branch and every tap on the placement estimate, and the routed wires
# then move them apart again (run top-10: the centre tap's registers 469.1 to 483.2 ps at SS, the latest stripe
# table branch 563.6 to 570.0 ps, 9.9 ps of mean spread inside a branch). This trial reads the routed ECO's result
# and its extraction, centres every branch, partition and SRAM on the latest branch's midpoint with delay buffers
# counted from the extracted arrivals, routes the top again as the ECO rounds do and writes the database, netlist and
# SPEF for the flat clock script. It repairs no setup or hold: the flat clock script reports what the new balance
# costs there. It writes only into TRIAL_OUT.

source flow/acb_top/setup.tcl
source flow/acb_top/clocks.tcl
set ::clock_tree_built 1
set out $::env(TRIAL_OUT)
file mkdir $out
open_stage 5_3_eco
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco.spef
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

# The branches of each tap, as the tree stage counts them
# A branch is a clock gate with everything under it, or a buffer subtree without a gate.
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

# Measure every unit on the extracted wires: its input pin and the midpoint of its sinks' late arrivals at SS
# A partition's sinks are its flops, at its pin's arrival plus its own insertion from the view; an SRAM's is its pin.
set internal [partition_insertion $::env(TOP_LINK_LIB_SLOW)]
sta::worst_slack_cmd max
set units_list {}
foreach net [$block getNets] {
    if {![regexp {^clk_core_tap_([a-z0-9]+)_net$} [$net getName] -> tap]} {
        continue
    }
    foreach branch [tap_branches $net] {
        lassign $branch iterm registers
        set times [lmap register $registers {pin_name_arrival_now $register/CLK max}]
        set least [tcl::mathfunc::min {*}$times]
        set most [tcl::mathfunc::max {*}$times]
        lappend units_list [list $iterm [expr {($least + $most) / 2.0}] $least $most "$tap/[[$iterm getInst] getName]"]
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "acb_link"} {
        set iterm [$inst findITerm clk_core]
        set arrival [pin_name_arrival_now "[$inst getName]/clk_core" max]
        set middle [expr {$arrival + $internal}]
        lappend units_list [list $iterm $middle $middle $middle "partition/[$inst getName]"]
    } elseif {$master eq "fakeram_256x128"} {
        set iterm [$inst findITerm clk]
        set arrival [pin_name_arrival_now "[$inst getName]/clk" max]
        lappend units_list [list $iterm $arrival $arrival $arrival "sram/[$inst getName]"]
    }
}

# Delay of one BUFx12 that drives the next one, from the balance chains of the tree stage
set steps {}
foreach inst [$block getInsts] {
    if {![string match clk_core_balance_* [$inst getName]] ||
            [[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_L"} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match clk_core_balance_* [[lindex $loads 0] getName]]} {
        set next [lindex $loads 0]
        lappend steps [expr {[pin_name_arrival_now "[$next getName]/A" max] -
                             [pin_name_arrival_now "[$inst getName]/A" max]}]
    }
}
if {[llength $steps] < 5} {
    error "trial: only [llength $steps] balance buffers drive another one, too few to measure a step"
}
set steps [lsort -real $steps]
set step [lindex $steps [expr {[llength $steps] / 2}]]
puts [format "trial: BUFx12 step %.1f ps at SS, median of %d chained balance buffers (%.1f to %.1f)" $step \
    [llength $steps] [lindex $steps 0] [lindex $steps end]]

# Centre every unit on the latest branch's midpoint
set target [tcl::mathfunc::max {*}[lmap unit $units_list {lindex $unit 1}]]
puts [format "trial: %d units, target midpoint %.1f ps at SS" [llength $units_list] $target]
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
global_route -start_incremental
set serial 0
set added 0

# Put count delay buffers in front of a unit's input pin, beside it
proc delay_unit {iterm name count} {
    global units serial added
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {[$box yMin] / double($units)}]
    # Below a macro's pin, where the tree stage ends its stubs; above any other
    set y [expr {[string match partition/* $name] || [string match sram/* $name] ? $y - 3.0 : $y + 1.0}]
    # The tree stage's balance buffers are kept from repair, so each is freed while its input moves
    set held [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    set chain {}
    for {set index 0} {$index < $count} {incr index} {
        set net [$iterm getNet]
        $iterm disconnect
        set buffer clk_core_rebalance_[incr serial]
        $iterm connect [clock_buffer $buffer BUFx12_ASAP7_75t_L $x $y $net]
        lappend chain $buffer
        incr added
    }
    [$iterm getInst] setDoNotTouch $held
    return $chain
}
proc chain_delay {chain iterm} {
    sta::worst_slack_cmd max
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [expr {[pin_name_arrival_now $pin max] - [pin_name_arrival_now [lindex $chain 0]/A max]}]
}

# Calibrate the last buffer's size on one clock gate's chain
# Whole BUFx12 steps leave a unit up to half a step off, so each chain's last buffer takes the size that comes nearest.
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set calibration ""
foreach unit $units_list {
    lassign $unit iterm middle least most name
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && round(($target - $middle) / $step) >= 3} {
        set calibration $unit
        break
    }
}
if {$calibration eq ""} {
    error "trial: no clock gate needs three buffers or more, so no chain to calibrate on"
}
lassign $calibration iterm middle least most name
set chain [delay_unit $iterm $name 2]
set last [$block findInst [lindex $chain end]]
set reference [chain_delay $chain $iterm]
set offsets {}
foreach master $sizes {
    $last swapMaster [$db findMaster $master]
    dict set offsets $master [expr {[chain_delay $chain $iterm] - $reference}]
}
$last swapMaster [$db findMaster BUFx12_ASAP7_75t_L]
puts "trial: two BUFx12 on $name give [format %.1f $reference] ps; the last one's size adds\
    [join [lmap {master offset} $offsets {format "%s %+.1f" [regsub {_ASAP7_75t_L} $master {}] $offset}] {, }] ps"
set calibrated_name $name
set calibrated_chain $chain

# Count in the calibrated chain's step
# The tree stage's chains are a first estimate only: their buffers drive sized and larger neighbours, and two new
# BUFx12 a micron apart gave less than twice their median.
set step [expr {$reference / 2.0}]
puts [format "trial: BUFx12 step %.1f ps at SS in the new chains" $step]

# Centre every unit: the count of buffers and the last one's size that come nearest to the target
set predicted {}
foreach unit $units_list {
    lassign $unit iterm middle least most name
    set nearest [expr {round(($target - $middle) / $step)}]
    set best_count 0
    set best_master BUFx12_ASAP7_75t_L
    set best_error [expr {abs($target - $middle)}]
    foreach count [list [expr {$nearest - 1}] $nearest [expr {$nearest + 1}]] {
        if {$count < 1} {
            continue
        }
        dict for {master offset} $offsets {
            set error [expr {abs($target - $middle - $count * $step - $offset)}]
            if {$error < $best_error} {
                set best_count $count
                set best_master $master
                set best_error $error
            }
        }
    }
    if {$name eq $calibrated_name} {
        set chain $calibrated_chain
        if {$best_count > 2} {
            set chain [concat $chain [delay_unit $iterm $name [expr {$best_count - 2}]]]
        } elseif {$best_count < 2} {
            error "trial: the calibrated unit $name wants $best_count buffers"
        }
    } else {
        set chain [delay_unit $iterm $name $best_count]
    }
    set shift 0.0
    if {$best_count} {
        [$block findInst [lindex $chain end]] swapMaster [$db findMaster $best_master]
        set shift [expr {$best_count * $step + [dict get $offsets $best_master]}]
    }
    lappend predicted [list [expr {$least + $shift}] [expr {$most + $shift}]]
    puts [format "trial: unit %-70s %6.1f to %6.1f ps, %d buffers, last %s, %.1f ps off" $name $least $most \
        $best_count [regsub {_ASAP7_75t_L} $best_master {}] $best_error]
}
set low [tcl::mathfunc::min {*}[lmap range $predicted {lindex $range 0}]]
set high [tcl::mathfunc::max {*}[lmap range $predicted {lindex $range 1}]]
puts [format "trial: %d buffers added; predicted sinks %.1f to %.1f ps at SS, a spread of %.1f ps" $added $low \
    $high [expr {$high - $low}]]

# Legalize only the new cells, a site clear of their neighbours, as the ECO rounds do
set locked {}
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict exists $before_places $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        lappend changed_cells $name
        dpl::set_padding_inst $inst 1 1
    }
}
detailed_placement
foreach name $changed_cells {
    dpl::set_padding_inst [$block findInst $name] 0 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take out the wires of the changed nets, route them globally, then route every signal net again on its guides
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {(![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]) &&
            [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_route -output_drc $out/drc.rpt -droute_end_iter 20 -verbose 1
global_connect
set markers 0
set channel [open $out/drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $channel
puts "trial: routed again with $markers markers"

# Write the database and netlist, then extract
write_db $out/trial.odb
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/trial.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/trial.spef
puts "trial: wrote $out/trial.odb, trial.v and trial.spef"
