# Top routed ECO: larger drivers for the few pins that the gate finds over their slew limit

# Read the step's routed database and its extraction at both corners
# The step runs in two parts, as the hold step does: this one sizes the drivers up, legalizes them and routes their
# nets globally, then the open-net step (flow/acb_top/eco_open.tcl) routes the listed nets on the same folder's
# database.
source flow/acb_top/setup.tcl
source flow/acb_top/clocks.tcl
set ::clock_tree_built 1
open_stage 5_2_route
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_2_route.spef
}

# List the pins over their limit, with the limit and the slew, from the timer's report
proc slew_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set said [utl::teeStringEnd]
    set pins {}
    foreach line [split $said "\n"] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line match pin limit slew slack]} {
            lappend pins [list $pin $limit $slew]
        }
    }
    return $pins
}

# Find the next drive strength of a cell in its family and threshold voltage
proc larger_size {master} {
    if {![regexp {^([A-Z0-9]+?)x([0-9p]+)(f?)_ASAP7_75t_([LRS]L?V?T?)$} $master match family strength fast vt]} {
        return ""
    }
    set now [string map {p .} $strength]
    set best ""
    set best_strength 1e9
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp "^${family}x(\[0-9p\]+)(f?)_ASAP7_75t_${vt}\$" $name match size]} {
                continue
            }
            set size [string map {p .} $size]
            if {$size > $now && $size < $best_strength} {
                set best $name
                set best_strength $size
            }
        }
    }
    return $best
}

# Size up the driver of each pin over 315 ps at SS, the kit's 320 ps less the gate's margin
# Each pass sizes every driver of a missing pin one step and times again, four passes at most. A driver without a
# larger size, or a macro's, stops the step, since only a new buffer would mend it and that is a round's work.
set slew_limit 315.0
global_route -start_incremental
set sized {}
for {set pass 0} {$pass < 4} {incr pass} {
    set drivers {}
    foreach item [slew_violators] {
        lassign $item pin limit slew
        if {$slew <= $slew_limit} {
            continue
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$slash < 0 || $inst eq "NULL"} {
            error "slew fix: pin $pin ($slew ps) is no instance pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] [format "%s at %.1f ps" $pin $slew]
            }
        }
    }
    if {![dict size $drivers]} {
        break
    }
    foreach name [dict keys $drivers] {
        set master [[[$block findInst $name] getMaster] getName]
        set larger [larger_size $master]
        if {$larger eq ""} {
            error "slew fix: $name ($master) drives [dict get $drivers $name] and has no larger size"
        }
        replace_cell $name $larger
        dict set sized $name $larger
        puts "slew fix: pass $pass, $name from $master to $larger for [dict get $drivers $name]"
    }
}
set left [llength [lmap item [slew_violators] {expr {[lindex $item 2] > $slew_limit ? 1 : [continue]}}]]
if {$left} {
    error "slew fix: $left pins still over $slew_limit ps after four passes"
}
if {![dict size $sized]} {
    error "slew fix: no pin over $slew_limit ps, so the gate's slew miss is not this step's"
}

# Legalize the sized cells alone, a site clear of their neighbours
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

# Route every net of a sized cell globally again and list them for the open-net step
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
set channel [open $build/slew_nets.txt w]
foreach name $nets {
    puts $channel "eco_check: open $name"
}
close $channel
save_stage 5_2_route
puts "report: 5_3_slew_fix cells [dict size $sized] nets [llength $nets]"
