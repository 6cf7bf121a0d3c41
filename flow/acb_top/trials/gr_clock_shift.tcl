# Trial: how the clock arrivals move from the tree stage's estimate to the global routes
# Reads the tree-repaired top, times the clk_core sinks on the placement estimate that the tree stage balanced on,
# routes globally as the flow does, and times them again on the routes' parasitics. It writes nothing into the
# build; its figures go to standard output, for runs/.

source flow/acb_top/setup.tcl
source flow/acb_top/clocks.tcl
set ::clock_tree_built 1
open_stage 4_2_cts_repair
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -resistance 0.0075 -capacitance 0.185
set block [ord::get_db_block]

# Registers under a clock net, and the subtrees that a tap feeds
proc registers_below {net} {
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(ICG|BUF)} $master]} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend registers [$inst getName]
            }
        }
    }
    return $registers
}

# The taps' nets, and for each tap its clock gates and buffers one level down
set taps {}
foreach net [$block getNets] {
    if {[regexp {^clk_core_tap_([a-z0-9]+)_net$} [$net getName] -> name]} {
        dict set taps $name $net
    }
}
set branches {}
dict for {name net} $taps {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(ICG|BUF)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
                set registers [registers_below [$output getNet]]
                if {[llength $registers]} {
                    dict set branches "$name/[$inst getName]" [list $iterm $registers]
                }
            }
        }
    }
}

proc measure {} {
    global taps branches block
    sta::worst_slack_cmd max
    set result {}
    dict for {name net} $taps {
        set times [lmap register [registers_below $net] {pin_name_arrival_now $register/CLK max}]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set input [pin_name_arrival_now "[$driver getName]/A" max]
        dict set result tap $name [list $input [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
    }
    dict for {key entry} $branches {
        lassign $entry iterm registers
        set times [lmap register $registers {pin_name_arrival_now $register/CLK max}]
        dict set result branch $key [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "acb_link"} {
            dict set result pin [$inst getName] [pin_name_arrival_now "[$inst getName]/clk_core" max]
        } elseif {$master eq "fakeram_256x128"} {
            dict set result pin [$inst getName] [pin_name_arrival_now "[$inst getName]/clk" max]
        }
    }
    return $result
}

estimate_parasitics -placement
set placed [measure]

set_global_routing_layer_adjustment M2-M7 0.15
pin_access
global_route
estimate_parasitics -global_routing
set routed [measure]

puts "trial: tap, tap input (placement, routes), register mean, least, most (placement -> routes), registers"
dict for {name entry} [dict get $placed tap] {
    lassign $entry input mean least most count
    lassign [dict get $routed tap $name] input2 mean2 least2 most2
    puts [format "trial: tap %-3s input %6.1f -> %6.1f  mean %6.1f -> %6.1f  range %6.1f..%6.1f -> %6.1f..%6.1f  n %d" \
        $name $input $input2 $mean $mean2 $least $most $least2 $most2 $count]
}
puts "trial: branch, mean, least, most (placement -> routes), registers"
dict for {key entry} [dict get $placed branch] {
    lassign $entry mean least most count
    lassign [dict get $routed branch $key] mean2 least2 most2
    puts [format "trial: branch %-60s mean %6.1f -> %6.1f  range %6.1f..%6.1f -> %6.1f..%6.1f  n %d" \
        $key $mean $mean2 $least $most $least2 $most2 $count]
}
dict for {key value} [dict get $placed pin] {
    puts [format "trial: pin %-20s %6.1f -> %6.1f" $key $value [dict get $routed pin $key]]
}
