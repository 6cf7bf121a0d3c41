# Top clock tree helpers

# List the registers that clk_core reaches, directly or through a clock gate
proc core_registers {block} {
    set registers {}
    set nets [list [$block findNet clk_core]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(ICG|BUF|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend registers [$inst getName]
            }
        }
    }
    return [lsort -unique $registers]
}

# Read the partitions' own clk_core insertion at the slow corner
# The partition view carries it as clock tree paths, the shortest and the longest, and the balance aims at their
# midpoint. Where both are zero, the partition's routed tree at SS (112 to 150 ps in its global route report)
# gives 130 ps.
proc partition_insertion {liberty} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set start [string first {pin("clk_core")} $text]
    if {$start < 0} {
        error "$liberty has no clk_core pin"
    }
    set rest [string range $text $start end]
    foreach side {min max} {
        set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $side]
        if {![regexp $pattern $rest -> path($side)]} {
            error "$liberty gives clk_core no ${side}_clock_tree_path"
        }
    }
    set insertion [expr {($path(min) + $path(max)) / 2.0}]
    if {$insertion <= 0.0} {
        puts "top: the partition view gives clk_core no insertion, 130 ps taken"
        set insertion 130.0
    }
    puts [format "top: partition clk_core insertion %.1f to %.1f ps, %.1f ps taken" $path(min) $path(max) $insertion]
    return $insertion
}

# Late or early arrival of the rising clock at a pin, in ps
proc pin_arrival {iterm {side max}} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [pin_name_arrival $name $side]
}

proc pin_name_arrival {name side} {
    sta::worst_slack_cmd $side
    return [pin_name_arrival_now $name $side]
}

# Arrival at a pin on the timing as it stands
# Asking for the worst slack brings the timing up to date, and it costs a search of every endpoint, so a query over
# thousands of pins asks for it once and then reads each pin with this.
proc pin_name_arrival_now {name side} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no pin $name"
    }
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
        error "no clock arrival at $name"
    }
    return [sta::time_sta_ui [$path arrival]]
}

# Mean, least and most arrival at the clk_core registers' clock pins
proc core_arrivals {registers {side max}} {
    sta::worst_slack_cmd $side
    set times [lmap name $registers {pin_name_arrival_now $name/CLK $side}]
    set sum [tcl::mathop::+ {*}$times]
    return [list [expr {$sum / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Report the tree at the slow corner (late) and the fast corner (early)
proc report_tree {stage registers link_pins internal} {
    global build
    set channel [open $build/reports/${stage}_clocks.txt w]
    foreach side {max min} corner {slow fast} {
        lassign [core_arrivals $registers $side] mean least most
        set line [format "report: %s clk_core %s registers latency_ps %.1f to %.1f mean %.1f skew_ps %.1f" \
            $stage $corner $least $most $mean [expr {$most - $least}]]
        puts $line
        puts $channel $line
        set arrivals [lmap link_pin $link_pins {pin_arrival [lindex $link_pin 2] $side}]
        set line [format "report: %s clk_core %s partition pins latency_ps %.1f to %.1f skew_ps %.1f" $stage $corner \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
        puts $line
        puts $channel $line
        set arrivals {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
                lappend arrivals [pin_arrival [$inst findITerm clk] $side]
            }
        }
        set line [format "report: %s clk_core %s SRAMs latency_ps %.1f to %.1f" $stage $corner \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        puts $line
        puts $channel $line
    }
    set line [format "report: %s clk_core partition insertion_ps %.1f (slow)" $stage $internal]
    puts $line
    puts $channel $line
    close $channel
}

# Report setup slack per clock at the slow corner and hold at the fast one
proc report_slack {stage} {
    global build
    set channel [open $build/reports/$stage.txt w]
    foreach group {clk_core cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 rx_clk4 rx_clk5 rx_clk6 rx_clk7 {path delay}} {
        foreach side {max min} corner {slow fast} check {setup hold} {
            # The bounded crossings and resets have no hold check
            if {$group eq "path delay" && $check eq "hold"} {
                continue
            }
            set paths [find_timing_paths -path_group [list $group] -path_delay $side -corner $corner \
                -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                error "group '$group' times no $check path"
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
            set line [format "report: %s %s %s %-10s WNS %8.1f ps TNS %10.1f ps failing %d of %d" $stage $check \
                $corner [string map {" " _} $group] $worst $total $failing [llength $paths]]
            puts $line
            puts $channel $line
        }
    }
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $units / $units}]
    }
    set line [format "report: %s cells %d cell_area_um2 %.0f" $stage $cells $area]
    puts $line
    puts $channel $line
    close $channel
}

# Masters without signal pins, which a netlist for timing leaves out
proc flat_physical_masters {} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
            }
            if {!$signals} {
                lappend physical [$master getName]
            }
        }
    }
    return $physical
}
