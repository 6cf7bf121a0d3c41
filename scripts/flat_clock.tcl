# Flat clk_core tree and timing of both levels
# Each run loads one corner, named by FLAT_CORNER: SS (the default) judges insertion, skew and setup, and FF judges
# hold. With both corners in one session, FF timing differed from that of a session with FF alone: on run top-10's
# path to one SRAM write-data pin, the root buffer's load read 65.0 fF against 66.4 and the launch clock came 8.5 ps
# earlier, so hold read -0.7 ps against +5.3 ps, the figure that sign-off, which times one corner at a time, gives
# the top on that pin. sta also warns there of arcs of the kit's FF cells that its SS cells lack.

set started [clock seconds]
set checks 0
set misses 0
proc verdict {name ok detail} {
    global checks misses
    incr checks
    if {$ok} {
        puts "flat_clock: ok   $name: $detail"
    } else {
        incr misses
        puts "flat_clock: MISS $name: $detail"
    }
}
proc finish {} {
    global checks misses
    puts "flat_clock: $checks checks, $misses misses, [expr {$misses ? {FAIL} : {PASS}}]"
    exit [expr {$misses ? 1 : 0}]
}
proc progress {text} {
    puts "flat_clock: $text ([expr {[clock seconds] - $::started}] s)"
}
proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Check the inputs
# Each level gives its final netlist and its SPEF. The kit has one set of extraction rules, so the same SPEF serves
# both corners.
set inputs [list \
    top_netlist [setting FLAT_TOP_NETLIST build/acb_top/6_final.v] \
    top_spef [setting FLAT_TOP_SPEF build/acb_top/6_final.spef] \
    link_netlist [setting FLAT_LINK_NETLIST build/acb_link/6_final.v] \
    link_spef [setting FLAT_LINK_SPEF build/acb_link/6_final.spef] \
    sdc [setting FLAT_SDC constraints/acb_top_func.sdc]]
set missing 0
dict for {name path} $inputs {
    if {![file exists $path]} {
        verdict input_$name 0 "$path does not exist"
        incr missing
    }
}

# Take the specification's limits, which an override may only tighten
set limits {}
foreach {name variable specified} {insertion FLAT_INSERTION_LIMIT_PS 595 skew FLAT_SKEW_LIMIT_PS 100} {
    set value [setting $variable $specified]
    if {![string is double -strict $value] || $value > $specified} {
        verdict limit_$name 0 "$variable of '$value' ps is no number at or below the specified $specified ps"
        incr missing
        continue
    }
    if {$value != $specified} {
        puts "flat_clock: $name limit tightened to $value ps by $variable, specified $specified ps"
    }
    dict set limits $name $value
}
if {$missing} {
    finish
}

# Read the cells at the run's corner
# sta has no suppress_message, which the kit's Liberty list calls to quiet one warning. The SRAM has only its
# typical view, which serves both corners.
if {[info commands suppress_message] eq ""} {
    proc suppress_message {args} {}
}
set corner [setting FLAT_CORNER SS]
if {$corner ni {SS FF}} {
    verdict corner 0 "FLAT_CORNER of '$corner' is neither SS nor FF"
    finish
}
puts "flat_clock: corner $corner"
set flow_corners [list $corner]
source flow/common/liberty.tcl
read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib

# Link the top with the partition's netlist under each acb_link instance
foreach name {top_netlist link_netlist} {
    progress "reading [dict get $inputs $name]"
    read_verilog [dict get $inputs $name]
}
if {[catch {link_design acb_top} error]} {
    verdict link 0 "acb_top does not link: $error"
    finish
}
set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "acb_link"} {
        lappend partitions [get_full_name $cell]
    }
}
set partitions [lsort $partitions]
set wanted [lmap link {0 1 2 3 4 5 6 7} {string cat u_link $link}]
verdict partitions [expr {$partitions eq $wanted}] "acb_link instances [join $partitions { }], specified u_link0 to u_link7"
if {![llength $partitions]} {
    finish
}
set leaf_cells [llength [get_cells -hierarchical *]]
progress "$leaf_cells instances in the linked hierarchy"

# Read the top's parasitics with each partition copy's under its instance
# In this sta, every read_spef binds the corners to the parasitics of that read alone, so a read with -path for
# each copy would leave only the last one. The copies are therefore joined to the top's SPEF in one flat file,
# whose nets cross each partition pin, and that file is read once for both corners.
set work [setting FLAT_WORK build/checks/flat_clock]
file mkdir $work
progress "joining [dict get $inputs top_spef] and [llength $partitions] copies of [dict get $inputs link_spef]"
if {[catch {exec python3 scripts/flat_spef.py --top [dict get $inputs top_spef] --partition \
                [dict get $inputs link_spef] --instances {*}$partitions --out $work/flat.spef} said]} {
    verdict parasitics 0 "the SPEF files could not be joined: [lindex [lsearch -all -inline [split $said "\n"] flat_spef:*] end]"
    finish
}
puts $said
progress "reading $work/flat.spef"
read_spef $work/flat.spef
progress "read the parasitics"

# Require parasitics on every driven net
# A driver without a net (the tree builder's dummy loads) and a tie cell need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} [join $annotation "\n"]]
if {[llength $counts] != 4} {
    verdict parasitics 0 "no counts of unannotated drivers in the annotation report"
    finish
}
set bare {}
set exempt 0
foreach line $annotation {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : "NULL"}]
    if {[llength $pin] && ($net in {"" NULL} || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]])} {
        incr exempt
    } else {
        lappend bare $name
    }
}
verdict parasitics [expr {![llength $bare]}] \
    "[llength $bare] drivers without full parasitics [lrange $bare 0 4], $exempt without a net or tied"

# Read the top's constraints with the built trees
# The port budgets of the constraints time every register's clock arrival once per port group, which takes some
# minutes at this size.
progress "reading [dict get $inputs sdc]"
set ::clock_tree_built 1
read_sdc [dict get $inputs sdc]
set_propagated_clock [all_clocks]
progress "read the constraints"

# Bound the crossings inside each partition as the partition's own constraints do
# The top's constraints see each partition as its timing model, so they name no path between rx_clkN and clk_core.
# Each crossing inside a partition keeps the 600 ps bound from its source register and has no hold check, as in the
# partition's constraints, where the two clocks are asynchronous.
foreach link {0 1 2 3 4 5 6 7} {
    set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_clk$link] -to [get_clocks clk_core]
    set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk$link]
    # rx_clkN and clk_core are asynchronous, and the 600 ps bounds above stay.
    set_false_path -hold -from [get_clocks rx_clk$link] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk$link]
}

# Find the clk_core arrival at every flop and SRAM clock pin
# Each sink's late arrival of its active edge is taken from the clk_core pin, at the run's corner.
progress "timing the clk_core sinks"
set arrivals {}
set unreached {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set edge [expr {[regexp {^(DFFL|SDFL|DLL)} [get_property $cell ref_name]] ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$edge]
    set name [get_full_name $pin]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unreached $name
        continue
    }
    set level [expr {[regexp {^(u_link[0-7])/} $name -> partition] ? $partition : "acb_top"}]
    set kind [expr {[get_property $cell ref_name] eq "fakeram_256x128" ? "sram" : "flop"}]
    lappend arrivals [list $arrival $name $level $kind]
}
verdict sinks [expr {[llength $arrivals] > 0 && ![llength $unreached]}] \
    "[llength $arrivals] clk_core sinks timed, [llength $unreached] without a clk_core arrival [lrange $unreached 0 4]"

# Report each level's late arrivals
set sorted [lsort -real -index 0 $arrivals]
foreach level [concat acb_top $partitions] {
    foreach kind {flop sram} {
        set group [lsearch -all -inline -exact -index 2 [lsearch -all -inline -exact -index 3 $sorted $kind] $level]
        if {[llength $group]} {
            puts [format "flat_clock: figure %s %s %s sinks %d late_arrival_ps %.1f to %.1f" $corner $level $kind \
                      [llength $group] [lindex $group 0 0] [lindex $group end 0]]
        }
    }
}

# Judge insertion and skew at SS as the flow's clock reports give them
# The FF run goes on to hold.
if {$corner eq "SS"} {
    # The latency report takes the latest late arrival and the earliest early arrival over the same sinks, with the
    # derates of the constraints, so its skew holds the on-chip variation of the whole tree.
    sta::redirect_string_begin
    report_clock_latency -clocks clk_core -scenes SS -digits 1
    set report [split [sta::redirect_string_end] "\n"]
    set rising [lsearch -exact $report "rise -> rise"]
    set network {}
    set latency {}
    set skew ""
    foreach line [lrange $report $rising+1 end] {
        if {[regexp {^(\S+) -> } $line]} {
            break
        }
        if {[regexp {^\s*([-0-9.]+) +network latency (\S+)$} $line -> value pin]} {
            lappend network $value $pin
        } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
            set latency [list $early $late]
        } elseif {[regexp {^\s*([-0-9.]+) skew$} $line -> skew]} {
            break
        }
    }
    if {$rising < 0 || [llength $network] != 4 || [llength $latency] != 2 || $skew eq ""} {
        verdict latency_report 0 "no rising clk_core latency and skew in: [join [lrange $report 0 12] { | }]"
        finish
    }
    lassign $network early_value early_pin late_value late_pin
    verdict insertion [expr {[lindex $latency 1] <= [dict get $limits insertion]}] [format \
        "latest clk_core arrival %.1f ps at %s, limit %s ps" [lindex $latency 1] $late_pin [dict get $limits insertion]]
    verdict skew [expr {$skew <= [dict get $limits skew]}] [format \
        "%.1f ps from the earliest early arrival %.1f ps at %s to the latest %.1f ps, limit %s ps" $skew \
        [lindex $latency 0] $early_pin [lindex $latency 1] [dict get $limits skew]]
}

# Time setup at SS or hold at FF across the hierarchy
# Each path group gives its worst endpoint, and a group whose worst slack is negative is a miss.
set side [dict get {SS max FF min} $corner]
set scene $corner
set label [dict get {SS setup FF hold} $corner]
progress "timing $label at $corner"
set groups [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$side eq "max"} {
    lappend groups {path delay}
}
foreach group $groups {
    set paths [find_timing_paths -path_group [list $group] -path_delay $side -scenes $scene \
                   -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set item ${label}_[string map {" " _} $group]
    if {![llength $paths]} {
        verdict $item 0 "no $label path in group $group at $scene"
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set failing [llength [find_timing_paths -path_group [list $group] -path_delay $side -scenes $scene \
                              -group_path_count 100000 -endpoint_path_count 1 -slack_max -1e-6]]
    verdict $item [expr {$slack >= 0}] [format "worst slack %.1f ps at %s, %s, %d failing endpoints" $slack \
        $scene $endpoint $failing]
}
finish
