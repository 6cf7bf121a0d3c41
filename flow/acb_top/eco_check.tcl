# Top ECO gate on an extracted database

source flow/acb_top/setup.tcl
source flow/acb_top/clocks.tcl
set ::clock_tree_built 1
read_db $::env(ECO_CHECK_DB)
read_sdc flow/acb_top/acb_top_flow.sdc
source $::platform/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_CHECK_SPEF)
}
set block [ord::get_db_block]

# Margins over sign-off's limits
# The gate asks a little more than sign-off, because sign-off extracts the wires again with its own rules.
set setup_margin 1.0
set hold_margin 1.0
set clock_slew_limit 58.0
set misses 0
proc gate {name ok detail} {
    global misses
    puts [format "eco_check: %-4s %-12s %s" [expr {$ok ? "pass" : "MISS"}] $name $detail]
    if {!$ok} {
        incr misses
    }
}

# Find the worst slack of every path group at a corner
proc worst_slack {side corner} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "no $side paths at the $corner corner"
    }
    return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# Check setup at SS and hold at both corners
set setup [worst_slack max slow]
gate setup [expr {$setup >= $setup_margin}] [format "worst %.2f ps at SS, margin %.1f ps" $setup $setup_margin]
foreach corner {slow fast} {
    set hold [worst_slack min $corner]
    gate hold_$corner [expr {$hold >= $hold_margin}] [format "worst %.2f ps, margin %.1f ps" $hold $hold_margin]
}

# Check slew and capacitance against the libraries
# The SS edge stands for the slowest corner that sign-off reads.
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
gate slew [expr {$slews == 0}] "$slews pins over their limit"
gate capacitance [expr {$capacitances == 0}] "$capacitances pins over their limit"

# Check that no fanout limit applies
# Neither the kit's Liberty nor the SDCs set a fanout limit, so sign-off has none to judge. sta's own fanout count
# crashed on this database (run top-8, in each of three rounds), so the gate asks the constraints instead: a limit
# set there fails it, since it would then need a count.
set limits 0
foreach sdc [glob flow/acb_top/acb_top_flow.sdc constraints/acb_top*.sdc] {
    set channel [open $sdc]
    incr limits [regexp -all -line {^\s*set_max_fanout} [read $channel]]
    close $channel
}
gate fanout [expr {$limits == 0}] "$limits fanout limits in the constraints"

# Check the router's markers
set markers 0
set channel [open $::env(ECO_CHECK_DRC)]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $channel
gate markers [expr {$markers == 0}] "$markers router markers"

# Check that the extraction reaches every pin of every net
# A net whose routed wires miss one of its pins is open in the layout. Run top-9's full reroute left two such nets
# on M1 with 0 router markers, and the gate passed them on to sign-off's LVS. sta lists the drivers whose nets the
# SPEF leaves without parasitics, and those whose nets have pins outside their network (partially annotated). A
# driver without parasitics is open only where its net has a load: unused inputs and the dummy loads' outputs have
# none (179 such drivers on the partition's routed database, none of them with a load). Each open net gets an 'open'
# line, which the stage's open-net step reads.
proc driver_net {name} {
    global block
    if {[string first / $name] < 0} {
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
            error "eco_check: driver $name of the annotation report is neither a pin nor a port"
        }
        return [$port getNet]
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "eco_check: driver $name of the annotation report is neither a pin nor a port"
    }
    return [sta::sta_to_db_net [get_nets -of_objects $pin]]
}
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set said [utl::teeStringEnd]
set counts {}
set section ""
set open_nets {}
foreach line [split $said "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line match count kind]} {
        dict set counts $kind $count
        set section $kind
    } elseif {[regexp {^ (\S+)$} $line match driver]} {
        if {$section eq ""} {
            error "eco_check: unparsed line in the annotation report: $line"
        }
        set net [driver_net $driver]
        if {$net eq "NULL" || $net eq ""} {
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$section eq "partially unannotated" || $pins > 1} {
            dict set open_nets [$net getName] 1
        }
    }
}
if {[dict size $counts] != 2} {
    error "eco_check: the parasitic annotation report has no driver counts"
}
foreach name [dict keys $open_nets] {
    puts "eco_check: open $name"
}
gate parasitics [expr {[dict size $open_nets] == 0}] [format \
    "%d open nets; %d drivers without parasitics, %d partially annotated" [dict size $open_nets] \
    [dict get $counts unannotated] [dict get $counts "partially unannotated"]]

# Check the clock edge at every register
# Sign-off holds register clock pins to 60 ps at TT, and the SS edge is the larger, so it stands in with a margin.
set worst 0.0
set worst_pin ""
set over 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_limit} {
        incr over
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [$inst getName]
    }
}
gate clock_slew [expr {$over == 0}] [format "%d register clock pins over %.0f ps at SS, worst %.1f ps at %s" \
    $over $clock_slew_limit $worst $worst_pin]

if {$misses} {
    puts "eco_check: $misses misses"
    exit 1
}
puts "eco_check: clean"
