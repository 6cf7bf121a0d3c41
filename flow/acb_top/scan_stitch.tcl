# Scan chain stitching

source flow/acb_top/setup.tcl
open_stage 3_1_global_place

set block [ord::get_db_block]

# Trace a clock pin back to the port that clocks it
# Before the tree only the RTL's clock gates, and any buffer or inverter, stand between a port and a register.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$gate findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Find the second stage behind a synchronizer's first stage
# The path passes the synchronizer's reset gate, but no other register.
proc second_stage {first} {
    set frontier [list [[$first findITerm QN] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        return $inst
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    error "no second stage behind [$first getName]"
}

# Group the scan flops by clock into units
# A synchronizer's first stage and its second stage form one unit, so in the chain the first stage feeds only the
# second (its D and SI) and no chain ends on it. The synchronizers are all behind the acb_sync_bit wrapper.
set first_stage_pattern *sync_stage1*
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    set root [clock_root $inst]
    if {$root eq ""} {
        error "no clock port found behind [$inst getName]"
    }
    dict lappend flops $root $inst
}
set units {}
dict for {root insts} $flops {
    set taken {}
    foreach inst $insts {
        if {[string match $first_stage_pattern [$inst getName]]} {
            set second [second_stage $inst]
            dict set taken [$second getName] 1
            lassign [$inst getLocation] x y
            dict lappend units $root [list $x $y $inst $second]
        }
    }
    foreach inst $insts {
        if {![string match $first_stage_pattern [$inst getName]] && ![dict exists $taken [$inst getName]]} {
            lassign [$inst getLocation] x y
            dict lappend units $root [list $x $y $inst]
        }
    }
    puts "top: [llength $insts] scan flops in $root, [dict size $taken] of them second stages"
}
foreach root [dict keys $units] {
    if {$root ni {clk_core cfg_clk}} {
        error "[llength [dict get $flops $root]] scan flops are clocked from '$root', which has no chain at the top"
    }
}

# Order a chain from the east edge and back
# The units of one band go west along its upper half and return east along its lower half, so the chain starts
# and ends near its scan pins on the east edge.
proc order_band {units} {
    set by_height [lsort -integer -decreasing -index 1 $units]
    set half [expr {[llength $by_height] / 2}]
    set westward [lsort -integer -decreasing -index 0 [lrange $by_height 0 [expr {$half - 1}]]]
    set eastward [lsort -integer -increasing -index 0 [lrange $by_height $half end]]
    set chain {}
    foreach unit [concat $westward $eastward] {
        lappend chain {*}[lrange $unit 2 end]
    }
    return $chain
}

# Connect a chain from its scan input to its scan output
# SDFH has only QN, so every link inverts. The output port leaves its tie cell, which goes once it drives nothing.
proc stitch {chain number} {
    global block
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$number\]"]
        $scan_in connect $in_net
    }
    set previous $in_net
    foreach flop $chain {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {!$loads} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    puts "top: chain $number has [llength $chain] flops, first [[lindex $chain 0] getName], last [[lindex $chain end] getName]"
}

# Split the clk_core units into four bands of equal size, north to south, on chains 32 to 35
set core_units [lsort -integer -decreasing -index 1 [dict get $units clk_core]]
set count [llength $core_units]
for {set band 0} {$band < 4} {incr band} {
    set first [expr {$band * $count / 4}]
    set last [expr {($band + 1) * $count / 4 - 1}]
    stitch [order_band [lrange $core_units $first $last]] [expr {32 + $band}]
}

# Put the cfg_clk units on chain 36
stitch [order_band [dict get $units cfg_clk]] 36

save_stage 3_2_scan_stitch
