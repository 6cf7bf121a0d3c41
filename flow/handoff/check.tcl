# Hand-off timing check

set started [clock seconds]
set checks 0
set misses 0
proc verdict {name ok detail} {
    global checks misses
    incr checks
    if {$ok} {
        puts "handoff_check: ok   $name: $detail"
    } else {
        incr misses
        puts "handoff_check: MISS $name: $detail"
    }
}
proc finish {} {
    global checks misses
    puts "handoff_check: $checks checks, $misses misses, [expr {$misses ? {FAIL} : {PASS}}]"
    exit [expr {$misses ? 1 : 0}]
}
proc progress {text} {
    puts "handoff_check: $text ([expr {[clock seconds] - $::started}] s)"
}

# Check the inputs
# Every file comes from the hand-off folder, the figures too, from its copy of the sign-off summary.
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set flow_corner $::env(CHECK_CORNER)
set inputs [list netlist $::env(CHECK_NETLIST) spef $::env(CHECK_SPEF) sdc $::env(CHECK_SDC) \
    signoff $::env(CHECK_SIGNOFF)]
if {$level eq "acb_top"} {
    lappend inputs link_lib $::env(CHECK_LINK_LIB)
}
set missing 0
set tolerance_ps [expr {[info exists ::env(CHECK_TOLERANCE_PS)] ? $::env(CHECK_TOLERANCE_PS) : 1.0}]
if {![string is double -strict $tolerance_ps] || $tolerance_ps > 1.0 || $tolerance_ps < 0} {
    verdict input_tolerance 0 "CHECK_TOLERANCE_PS of '$tolerance_ps' is no number from 0 to the required 1 ps"
    incr missing
}
dict for {name path} $inputs {
    if {![file exists $path]} {
        verdict input_$name 0 "$path does not exist"
        incr missing
    }
}
if {$missing} {
    finish
}
puts "handoff_check: $level, $mode mode at $flow_corner, tolerance $tolerance_ps ps"

# Read the sign-off figures of this mode and corner
set file [open [dict get $inputs signoff]]
set report [read $file]
close $file
set signoff {}
foreach side {setup hold} {
    set figure ${side}_slack_${mode}_${flow_corner}_ns
    if {![regexp "\"$figure\": (\[-+0-9.eE\]+)" $report -> value]} {
        verdict input_signoff_$side 0 "no figure $figure in [dict get $inputs signoff]"
        finish
    }
    dict set signoff $side [expr {$value * 1000.0}]
}

# Read the kit's cells of this corner, the partition's model in the top, the netlist and its parasitics
# sta has no suppress_message, which the kit's Liberty list calls to quiet one warning.
if {[info commands suppress_message] eq ""} {
    proc suppress_message {args} {}
}
source flow/handoff/liberty.tcl
if {$level eq "acb_top"} {
    read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
    read_liberty [dict get $inputs link_lib]
}
read_verilog [dict get $inputs netlist]
if {[catch {link_design $level} error]} {
    verdict link 0 $error
    finish
}
progress "linked $level"
read_spef [dict get $inputs spef]
progress "read [file tail [dict get $inputs spef]]"

# Read the hand-off constraints alone
if {[catch {read_sdc [dict get $inputs sdc]} error]} {
    verdict sdc 0 "[file tail [dict get $inputs sdc]] does not read: $error"
    finish
}
progress "read [file tail [dict get $inputs sdc]]"

# Time recovery, removal and clock gating, as sign-off does
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Count the unconstrained endpoints
# check_setup also lists an endpoint whose only paths start at an input without an input delay, even when a
# set_max_delay bounds them (the top's partition reset pins). Such an endpoint is timed for setup, as in sign-off,
# so it is counted apart and only an endpoint without any setup bound is a miss.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set listed [regexp -all -inline -line {^\s+(\S+)$} $text]
set count [expr {[llength $listed] / 2}]
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count
if {$count != [llength $listed] / 2} {
    verdict unconstrained 0 "cannot read check_setup: $count endpoints counted, [expr {[llength $listed] / 2}] listed"
    finish
}
set unconstrained {}
set bounded {}
foreach {line name} $listed {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    set ends [expr {[llength $pin] == 1 ? [find_timing_paths -to $pin -path_delay max] : {}}]
    if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
        lappend bounded $name
    } else {
        lappend unconstrained $name
    }
}
set detail "[llength $unconstrained] unconstrained endpoints"
if {[llength $unconstrained]} {
    append detail ", such as [lindex $unconstrained 0]"
}
if {[llength $bounded]} {
    append detail ", and [llength $bounded] more that only set_max_delay bounds, such as [lindex $bounded 0]"
}
verdict unconstrained [expr {![llength $unconstrained]}] $detail

# Compare the worst setup and hold slack with sign-off's
# A path end dies with the next search, so its endpoint is read before anything else is timed.
foreach side {setup hold} path_delay {max min} {
    set here [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
    set ends [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        verdict $side 0 "no $side path is timed"
        continue
    }
    set endpoint [get_full_name [[lindex $ends 0] pin]]
    set there [dict get $signoff $side]
    set apart [expr {abs($here - $there)}]
    verdict $side [expr {$apart <= $tolerance_ps}] [format "%.3f ps here at %s, %.3f ps in sign-off, %.3f ps apart" \
        $here $endpoint $there $apart]
}
finish
