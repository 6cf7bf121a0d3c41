# Stage report

# Count cells, area and threshold voltages, then slack per clock
# Setup is read at the first loaded corner, the slow one. With two corners loaded, hold is read at each.
# estimate names the wires that estimate_parasitics uses, and is empty where a SPEF has been read.
proc report_stage {stage {placed 1} {estimate placement}} {
    global build
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core_area [expr {[[$block getCoreArea] area] / double($micron * $micron)}]

    # Sum the cells, leaving fill and decap out
    set cells 0
    set taps 0
    set fill 0
    set slvt 0
    set cell_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
        if {[$master getType] eq "CORE_SPACER"} {
            incr fill
            continue
        }
        if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set utilization [expr {100.0 * ($cell_area + $tap_area) / $core_area}]
    set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]

    # Estimate wires once cells have places
    if {$placed && $estimate ne ""} {
        estimate_parasitics -$estimate
    }

    set lines {}
    lappend lines [format "report: %s cells %d taps %d fill %d" $stage $cells $taps $fill]
    lappend lines [format "report: %s cell_area_um2 %.1f core_area_um2 %.1f utilization_pct %.1f" \
                       $stage $cell_area $core_area $utilization]
    lappend lines [format "report: %s slvt_cells %d slvt_pct %.1f" $stage $slvt $slvt_share]

    # Sum the setup slack of each clock's endpoints, then of the bounded crossings
    set groups [lsort [lmap clock [all_clocks] {get_name $clock}]]
    lappend groups {path delay}
    set scenes [sta::scenes]
    foreach group $groups {
        lassign [sum_slack $group max [lindex $scenes 0]] count failing wns tns
        lappend lines [format "report: %s group %s endpoints %d failing %d worst_slack_ps %.1f tns_ps %.1f" \
                           $stage [string map {" " _} $group] $count $failing $wns $tns]
    }

    # Sum the hold slack of each clock at each corner
    if {[llength $scenes] > 1} {
        foreach scene $scenes {
            foreach group [lrange $groups 0 end-1] {
                lassign [sum_slack $group min $scene] count failing wns tns
                lappend lines [format "report: %s hold %s corner %s endpoints %d failing %d worst_slack_ps %.1f tns_ps %.1f" \
                                   $stage $group $scene $count $failing $wns $tns]
            }
        }
    }

    # Keep the report beside the databases
    set channel [open $build/reports/$stage.txt w]
    foreach line $lines {
        puts $line
        puts $channel $line
    }
    close $channel
}

# Count the endpoints of a path group at one corner, with the failing ones, the worst slack and the total
proc sum_slack {group side scene} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -scenes $scene \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set wns [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 0.0}]
    set tns 0.0
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack < $wns} {
            set wns $slack
        }
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
    }
    return [list [llength $ends] $failing $wns $tns]
}

# Count the markers in a detailed router's report
proc route_markers {file} {
    set markers 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $channel
    return $markers
}

# List the worst setup paths with their start, end and logic depth
proc report_worst_paths {stage {count 20}} {
    global build
    set channel [open $build/reports/${stage}_worst.txt w]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set ends [find_timing_paths -path_group [list $clock] -path_delay max -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack]
        foreach end $ends {
            set slack [get_property $end slack]
            set points [get_property $end points]
            set start [get_full_name [get_property [lindex $points 0] pin]]
            set finish [get_full_name [get_property [lindex $points end] pin]]
            set cells {}
            foreach point $points {
                set pin [get_property $point pin]
                if {![$pin is_top_level_port]} {
                    lappend cells [get_full_name [get_cells -of_objects $pin]]
                }
            }
            set depth [expr {[llength [lsort -unique $cells]] - 1}]
            set line [format "worst: %s clock %s slack_ps %.1f depth %d from %s to %s" \
                          $stage $clock $slack $depth $start $finish]
            puts $channel $line
        }
    }
    close $channel
}

# Report each clock's insertion and skew at its registers, per corner
# report_clock_latency gives the earliest and latest register clock pin of each clock, rising edge first.
proc report_clock_trees {stage {budgets {}}} {
    global build
    set lines {}
    set summary {}
    foreach scene [sta::scenes] {
        sta::redirect_string_begin
        report_clock_latency -scenes $scene -digits 1
        set said [sta::redirect_string_end]
        lappend lines "clocks: $stage scene $scene"
        set clock ""
        foreach line [split $said "\n"] {
            lappend lines "  $line"
            if {[regexp {^\s*Clock (\S+)} $line -> clock]} {
                set done 0
            } elseif {$clock ne "" && !$done && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency} $line -> early late]} {
                continue
            } elseif {$clock ne "" && !$done && [regexp {^\s*([-0-9.]+) skew} $line -> skew]} {
                set done 1
                set budget {}
                if {[dict exists $budgets $clock]} {
                    lassign [dict get $budgets $clock] most_insertion most_skew
                    set budget "budget_ps $most_insertion $most_skew"
                }
                lappend summary [format "report: %s clock %s corner %s latency_ps %s %s skew_ps %s %s" \
                                     $stage $clock $scene $early $late $skew $budget]
            }
        }
    }
    set channel [open $build/reports/${stage}_clocks.txt w]
    foreach line [concat $lines $summary] {
        puts $channel $line
    }
    close $channel
    foreach line $summary {
        puts $line
    }
}
