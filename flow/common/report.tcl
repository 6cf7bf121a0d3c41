# Stage report

# Count cells, area and threshold voltages, then setup slack per clock at the loaded corner
proc report_stage {stage {placed 1}} {
    global build
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core_area [expr {[[$block getCoreArea] area] / double($micron * $micron)}]

    # Sum the cells
    set cells 0
    set taps 0
    set slvt 0
    set cell_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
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
    if {$placed} {
        estimate_parasitics -placement
    }

    set lines {}
    lappend lines [format "report: %s cells %d taps %d" $stage $cells $taps]
    lappend lines [format "report: %s cell_area_um2 %.1f core_area_um2 %.1f utilization_pct %.1f" \
                       $stage $cell_area $core_area $utilization]
    lappend lines [format "report: %s slvt_cells %d slvt_pct %.1f" $stage $slvt $slvt_share]

    # Sum the setup slack of each clock's endpoints, then of the bounded crossings
    set groups [lsort [lmap clock [all_clocks] {get_name $clock}]]
    lappend groups {path delay}
    foreach group $groups {
        set ends [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -sort_by_slack]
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
        lappend lines [format "report: %s group %s endpoints %d failing %d worst_slack_ps %.1f tns_ps %.1f" \
                           $stage [string map {" " _} $group] [llength $ends] $failing $wns $tns]
    }

    # Keep the report beside the databases
    set channel [open $build/reports/$stage.txt w]
    foreach line $lines {
        puts $line
        puts $channel $line
    }
    close $channel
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
