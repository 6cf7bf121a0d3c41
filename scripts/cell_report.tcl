# Cell report of both levels

set checks 0
set misses 0
proc verdict {name ok detail} {
    global checks misses
    incr checks
    if {$ok} {
        puts "cell_report: ok   $name: $detail"
    } else {
        incr misses
        puts "cell_report: MISS $name: $detail"
    }
}
proc some {items} {
    return [expr {[llength $items] ? ": [lrange $items 0 4]" : ""}]
}
proc finish {} {
    global checks misses
    puts "cell_report: $checks checks, $misses misses, [expr {$misses ? {FAIL} : {PASS}}]"
    exit [expr {$misses ? 1 : 0}]
}

# Check the inputs
# CELL_DBS pairs each level with its database, and CELL_BENCH_LOG is the log of the bench's latency run.
set slvt_limit_pct 35.0
set latency_limit 6
set levels [expr {[info exists ::env(CELL_DBS)] ? $::env(CELL_DBS) : ""}]
set bench_log [expr {[info exists ::env(CELL_BENCH_LOG)] ? $::env(CELL_BENCH_LOG) : ""}]
if {[llength $levels] != 2} {
    verdict input 0 "CELL_DBS must pair both levels with a database, not '$levels'"
    finish
}
if {[lsort [lmap entry $levels {lindex [split $entry =] 0}]] ne {acb_link acb_top}} {
    verdict input 0 "CELL_DBS names the levels '$levels', not acb_link and acb_top"
    finish
}

# Clock ports of either level
set clock_ports {clk_core cfg_clk rx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 rx_clk4 rx_clk5 rx_clk6 rx_clk7}

# Give the cells on a level's clock networks, each with its master and the number of nets it drives
# The walk starts at each clock port and passes buffers, inverters and clock gates. It ends at a register's or a
# macro's clock pin, and at any other cell, which is counted in the network but not passed. A cell that drives
# nothing is one of the tree builder's dummy loads.
proc clock_cells {block} {
    global clock_ports
    set cells {}
    set frontier {}
    foreach name $clock_ports {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend frontier [$bterm getNet]
        }
    }
    set seen {}
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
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
                set name [$master getName]
                if {[$master isBlock]} {
                    continue
                }
                if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
                    continue
                }
                set outputs {}
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend outputs [$output getNet]
                    }
                }
                dict set cells [$inst getName] [list $name [llength $outputs]]
                if {[regexp {^(ICG|BUF|INV|HB|CKINV)} $name]} {
                    lappend next {*}$outputs
                }
            }
        }
        set frontier $next
    }
    return $cells
}

# Count one level's cells, threshold voltages, registers and clock network
proc report_level {level path} {
    global slvt_limit_pct
    puts "cell_report: reading $level from $path"
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set micron [$block getDbUnitsPerMicron]
    set core_area [expr {[[$block getCoreArea] area] / double($micron * $micron)}]

    set cells 0
    set slvt 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    set macros 0
    set registers 0
    set off_registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            if {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* $name]} {
                set tap_area [expr {$tap_area + $area}]
            }
            continue
        }
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
            verdict $level.cells 0 "[$inst getName] has master $name of no known threshold voltage"
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        incr slvt [expr {$vt eq "SL"}]
        if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
            incr registers
            if {$vt ne "L"} {
                lappend off_registers "[$inst getName] ($name)"
            }
        }
    }

    # Judge the threshold voltages
    set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
    verdict $level.slvt_share [expr {$cells > 0 && $share <= $slvt_limit_pct}] \
        [format "%d of %d cells SLVT (%.1f%%), limit %.0f%%" $slvt $cells $share $slvt_limit_pct]
    verdict $level.flops_lvt [expr {$registers > 0 && ![llength $off_registers]}] \
        "$registers flops and latches, [llength $off_registers] not LVT[some $off_registers]"
    set drivers {}
    set loads {}
    foreach kind {drivers loads} {
        set $kind [dict create count 0 families {} off {}]
    }
    dict for {inst entry} [clock_cells $block] {
        lassign $entry name outputs
        set kind [expr {$outputs ? "drivers" : "loads"}]
        regexp {^([A-Za-z]+)} $name -> family
        dict incr $kind count
        dict with $kind {
            dict incr families $family
            if {![string match *_ASAP7_75t_L $name]} {
                lappend off "$inst ($name)"
            }
        }
    }
    verdict $level.clock_tree_lvt [expr {[dict get $drivers count] > 0 && ![llength [dict get $drivers off]]}] \
        "[dict get $drivers count] buffers, inverters and gates on the clock networks\
         ([lsort -stride 2 -index 0 [dict get $drivers families]]), [llength [dict get $drivers off]] not\
         LVT[some [dict get $drivers off]]"
    verdict $level.clock_loads_lvt [expr {![llength [dict get $loads off]]}] \
        "[dict get $loads count] dummy loads on the clock networks\
         ([lsort -stride 2 -index 0 [dict get $loads families]]), [llength [dict get $loads off]] not\
         LVT[some [dict get $loads off]]"

    # Report the utilization, which has no limit
    # Fill and decap cells are left out, so the figure stays that of the logic after the fill stage.
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set free_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    puts [format "cell_report: figure %s utilization_pct %.1f (cells, taps and %d macros over the %.0f um2 core)\
                  cells_over_free_core_pct %.1f (%.0f um2 of cells)" $level $utilization $macros $core_area \
              $free_utilization $cell_area]
    odb::dbDatabase_destroy $db
}

foreach entry $levels {
    lassign [split $entry =] level path
    if {![file exists $path]} {
        verdict $level.input 0 "database '$path' does not exist"
        continue
    }
    report_level $level $path
}

# Judge the read latency from the bench log
# The bench measures each beat from the credit pulse at the pin to pool_valid at the pin, so the figure holds the
# four pipeline edges, the decision and the credit register. The RTL assertion covers only the pool output stage.
if {$bench_log eq "" || ![file exists $bench_log]} {
    verdict latency 0 "bench log '$bench_log' does not exist"
    finish
}
set channel [open $bench_log]
set text [read $channel]
close $channel
set lines [lsearch -all -inline -regexp [split $text "\n"] {\S}]
set verdict_line [lindex [lsearch -all -inline -not -regexp $lines {^(FIGURE |- |SIGNOFF )}] end]
set figures [regexp -all -inline -line {^FIGURE latency_cycles (\d+)\s*$} $text]
if {$verdict_line ne "BENCH PASS" || [llength $figures] != 2} {
    verdict latency 0 "$bench_log ends with '$verdict_line' and has [expr {[llength $figures] / 2}] latency figures"
} else {
    set latency [lindex $figures 1]
    verdict latency [expr {$latency <= $latency_limit}] \
        "FIGURE latency_cycles $latency in [file tail $bench_log], limit $latency_limit (5 cycles and the credit register)"
}
finish
