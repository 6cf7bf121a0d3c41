# Partition rx_clk tree check
# The final netlist is timed at SS with its extraction and the constraints' derates, and the rx_clk insertion and
# skew at every flop are held to the specification's 350 ps and 80 ps.

set started [clock seconds]
set checks 0
set misses 0
proc verdict {name ok detail} {
    global checks misses
    incr checks
    if {$ok} {
        puts "rx_clock: ok   $name: $detail"
    } else {
        incr misses
        puts "rx_clock: MISS $name: $detail"
    }
}
proc finish {} {
    global checks misses
    puts "rx_clock: $checks checks, $misses misses, [expr {$misses ? {FAIL} : {PASS}}]"
    exit [expr {$misses ? 1 : 0}]
}
proc progress {text} {
    puts "rx_clock: $text ([expr {[clock seconds] - $::started}] s)"
}
proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Check the inputs
set inputs [list \
    netlist [setting RX_NETLIST build/acb_link/6_final.v] \
    spef [setting RX_SPEF build/acb_link/6_final.spef] \
    sdc [setting RX_SDC constraints/acb_link_func.sdc]]
set missing 0
dict for {name path} $inputs {
    if {![file exists $path]} {
        verdict input_$name 0 "$path does not exist"
        incr missing
    }
}

# Take the specification's limits, which an override may only tighten
set limits {}
foreach {name variable specified} {insertion RX_INSERTION_LIMIT_PS 350 skew RX_SKEW_LIMIT_PS 80} {
    set value [setting $variable $specified]
    if {![string is double -strict $value] || $value > $specified} {
        verdict limit_$name 0 "$variable of '$value' ps is no number at or below the specified $specified ps"
        incr missing
        continue
    }
    if {$value != $specified} {
        puts "rx_clock: $name limit tightened to $value ps by $variable, specified $specified ps"
    }
    dict set limits $name $value
}
if {$missing} {
    finish
}

# Read the partition at the slow corner
# sta has no suppress_message, which the kit's Liberty list calls to quiet one warning.
if {[info commands suppress_message] eq ""} {
    proc suppress_message {args} {}
}
set flow_corners {SS}
source flow/common/liberty.tcl
progress "reading [dict get $inputs netlist]"
read_verilog [dict get $inputs netlist]
if {[catch {link_design acb_link} error]} {
    verdict link 0 "acb_link does not link: $error"
    finish
}
progress "reading [dict get $inputs spef]"
read_spef [dict get $inputs spef]

# Require parasitics on every driven net
# A driver without a net (the tree builder's dummy loads), a tie cell and an unread input port need none.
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
    set port [get_ports -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : "NULL"}]
    if {[llength $pin] && ($net in {"" NULL} || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]])} {
        incr exempt
    } elseif {[llength $port] && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
        incr exempt
    } else {
        lappend bare $name
    }
}
verdict parasitics [expr {![llength $bare]}] \
    "[llength $bare] drivers without full parasitics [lrange $bare 0 4], $exempt without a net, tied or unread"

# Read the constraints with the built trees
progress "reading [dict get $inputs sdc]"
set ::clock_tree_built 1
read_sdc [dict get $inputs sdc]
set_propagated_clock [all_clocks]

# Count the rx_clk flops
set sinks [all_registers -clock rx_clk -clock_pins]
verdict sinks [expr {[llength $sinks] > 0}] "[llength $sinks] rx_clk register clock pins"
if {![llength $sinks]} {
    finish
}

# Judge the rising edge of the latency report
# The report takes the latest late arrival and the earliest early arrival over the same flops, with the constraints'
# derates, so its skew holds the on-chip variation of the tree. Every rx_clk flop takes the rising edge.
sta::redirect_string_begin
report_clock_latency -clocks rx_clk -digits 1
set report [split [sta::redirect_string_end] "\n"]
set edges 0
set section ""
foreach line $report {
    if {$line eq "rise -> rise"} {
        set section $line
        set network {}
        set latency {}
        continue
    }
    if {$section eq ""} {
        continue
    }
    if {[regexp {^\s*([-0-9.]+) +network latency (\S+)$} $line -> value pin]} {
        lappend network $value $pin
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
        set latency [list $early $late]
    } elseif {[regexp {^\s*([-0-9.]+) skew$} $line -> skew]} {
        if {[llength $network] != 4 || [llength $latency] != 2} {
            verdict latency_report 0 "no latest and earliest flop for $section in: [join [lrange $report 0 12] { | }]"
            finish
        }
        incr edges
        lassign $network early_value early_pin late_value late_pin
        verdict insertion [expr {[lindex $latency 1] <= [dict get $limits insertion]}] [format \
            "latest rx_clk arrival %.1f ps at %s, limit %s ps" [lindex $latency 1] $late_pin \
            [dict get $limits insertion]]
        verdict skew [expr {$skew <= [dict get $limits skew]}] [format \
            "%.1f ps from the earliest early arrival %.1f ps at %s to the latest %.1f ps, limit %s ps" $skew \
            [lindex $latency 0] $early_pin [lindex $latency 1] [dict get $limits skew]]
        set section ""
    }
}
if {!$edges} {
    verdict latency_report 0 "no rising rx_clk latency and skew in: [join [lrange $report 0 12] { | }]"
}
finish
