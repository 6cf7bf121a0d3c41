# Placed-stage check for CI

# Check the inputs
foreach name {CHECK_DB CHECK_SDC} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "check_stage: MISS input $name is not given or does not exist"
        exit 1
    }
}

set checks 0
set misses 0
proc verdict {name ok detail} {
    global checks misses
    incr checks
    if {$ok} {
        puts "check_stage: ok   $name: $detail"
    } else {
        incr misses
        puts "check_stage: MISS $name: $detail"
    }
}

puts "check_stage: reading $::env(CHECK_DB)"
source flow/common/liberty.tcl
read_db $::env(CHECK_DB)
source flow/common/cells.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Read the constraints, keeping every warning and the arguments of each exception
# OpenSTA reads the command text of every frame, so the wrappers avoid {*} in theirs.
set exceptions {}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    rename ::$command ::check_stage_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        lappend ::exceptions COMMAND $args
        uplevel 1 [linsert $args 0 ::check_stage_COMMAND]
    }]
}
sta::redirect_string_begin
set failed [catch {read_sdc $::env(CHECK_SDC)} error]
set said [sta::redirect_string_end]
set warnings [lsearch -all -inline -regexp [split $said "\n"] {WARNING|ERROR}]
if {$failed} {
    lappend warnings $error
}
verdict sdc_objects [expr {![llength $warnings]}] \
    "[llength $warnings] warnings while reading [file tail $::env(CHECK_SDC)] [lrange $warnings 0 4]"

# Clocked paths: no unconstrained endpoint, unclocked register or missing port delay
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops \
    -multiple_clock -generated_clocks
set said [string trim [sta::redirect_string_end]]
verdict constrained [expr {$said eq ""}] \
    "check_setup [expr {$said eq "" ? "is clean" : "says [lrange [split $said "\n"] 0 5]"}]"

# Exceptions: each one covers some path
set empty {}
foreach {command arguments} $exceptions {
    set words {}
    set unnamed 0
    foreach option {-from -to -through} {
        set index [lsearch -exact $arguments $option]
        if {$index >= 0} {
            set value [lindex $arguments [expr {$index + 1}]]
            lappend words $option $value
            incr unnamed [expr {![llength $value]}]
        }
    }
    if {$unnamed || ![llength [find_timing_paths {*}$words -path_delay min_max -group_path_count 1 -unconstrained]]} {
        lappend empty "$command [lmap word $words {expr {[string match -* $word] ? $word : [llength $word]}}]"
    }
}
verdict exceptions [expr {![llength $empty]}] \
    "[expr {[llength $exceptions] / 2}] exceptions, [llength $empty] cover no path [lrange $empty 0 2]"

# Macros: placed on the grid inside the core, turned only by mirroring, apart from each other
set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend illegal "$name unplaced"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend illegal "$name off the grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend illegal "$name turned [$inst getOrient]"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend illegal "[$first getName] overlaps [$second getName]"
        }
    }
}
verdict macros [expr {![llength $illegal]}] "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 4]"

# Supplies: every supply pin on a net of its kind, and each grid in one piece
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {![llength $open]}] "[llength $open] supply pins on no supply net [lrange $open 0 4]"
# Before legalization the cells' rails miss the grid, so the grid alone is checked then.
sta::redirect_string_begin
set legal [expr {![catch {check_placement}]}]
sta::redirect_string_end
set scope [expr {$legal ? {} : {-floorplanning}}]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set failed [catch {check_power_grid -net [$net getName] {*}$scope} error]
    verdict "grid_[$net getName]" [expr {!$failed}] \
        "[expr {$failed ? $error : {in one piece}}][expr {$legal ? { with every cell} : {, cells not yet legal}}]"
}

puts "check_stage: $checks checks, $misses misses"
exit [expr {$misses ? 1 : 0}]
