# Placed top report

source flow/acb_top/setup.tcl
open_stage 3_4_detail_place
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
file mkdir $build/reports
set report [open $build/reports/3_4_detail_place.txt w]
proc line {text} {
    global report
    puts $report $text
    puts "top: $text"
}

# Setup slack of each clock at the slow corner, then of the bounded crossings and resets
# The clocks are ideal until the tree is built, and the SDC's derates give the 5% OCV.
foreach group {clk_core cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 rx_clk4 rx_clk5 rx_clk6 rx_clk7 {path delay}} {
    set paths [find_timing_paths -path_group [list $group] -path_delay max -corner slow \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "group '$group' times no path"
    }
    set worst [get_property [lindex $paths 0] slack]
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    line [format "setup %-10s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d of %d" \
        [string map {" " _} $group] $worst $total $failing [llength $paths]]
}

# Read paths from each SRAM to the lane registers
foreach sram [get_cells -filter "ref_name == fakeram_256x128"] {
    set name [get_full_name $sram]
    set paths [find_timing_paths -from [get_pins $name/clk] -path_delay max -corner slow -sort_by_slack]
    set path [lindex $paths 0]
    line [format "read path from %-18s slack %7.1f ps to %s" $name [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -corner slow -from [get_pins -of_objects \
    [get_cells -filter "ref_name == fakeram_256x128"] -filter "direction == output"] \
    -fields {fanout cap slew} -digits 1

# Count the top's own cells
# Partitions, SRAMs, taps and endcaps are left out. SLVT share is of these cells.
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        incr flops
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
set die [$block getDieArea]
line [format "cells of the top %d (registers and clock gates %d), estimate 16000" $cells $flops]
line [format "SLVT %.1f%% of the top's cells (limit 35%%)" [expr {100.0 * $slvt / $cells}]]
line [format "die %.2f x %.2f um, core %.0f um2" [expr {[$die dx] / double($units)}] \
    [expr {[$die dy] / double($units)}] $core_area]
line [format "cell area %.0f um2, taps %.0f um2, partitions and SRAMs %.0f um2" $cell_area $tap_area $macro_area]
line [format "utilization %.1f%% (cells, taps and macros over the core)" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# Trace the top's own chains from scan input to scan output
# Each step follows a net through the buffers and inverters that repair put on it, to the one SI pin that it
# feeds, and on from that flop's QN.
proc chain_length {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set target "scan_out\[$chain\]"
    set flops 0
    while {$flops <= 20000} {
        set reached {}
        set ended 0
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets current]
            if {$current eq "NULL"} {
                continue
            }
            if {$target in [lmap bterm [$current getBTerms] {$bterm getName}]} {
                set ended 1
            }
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    lappend reached $inst
                } elseif {$pin eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$ended && ![llength $reached]} {
            return $flops
        }
        if {[llength $reached] != 1} {
            error "chain $chain reaches [llength $reached] scan inputs after $flops flops"
        }
        set net [[[lindex $reached 0] findITerm QN] getNet]
        incr flops
    }
    error "chain $chain does not end"
}
foreach chain {32 33 34 35 36} {
    line "chain $chain has [chain_length $chain] flops from scan_in\[$chain\] to scan_out\[$chain\]"
}

close $report
