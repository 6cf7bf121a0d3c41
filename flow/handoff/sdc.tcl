# Hand-off constraints of one mode at one corner

# Read the routed database at the corner, with its extraction
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set flow_corner $::env(HANDOFF_CORNER)
set mode_sdc constraints/${level}_$mode.sdc
set spef $::env(HANDOFF_SPEF)
set output $::env(HANDOFF_SDC)
source flow/handoff/liberty.tcl
if {$level eq "acb_top"} {
    read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
    read_liberty $::env(HANDOFF_LINK_LIB)
}
read_db $::env(HANDOFF_DB)
read_spef $spef

# Read the mode's constraints after the tree, with every clock propagated, as sign-off reads them
set ::clock_tree_built 1
source $mode_sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# Read the parasitics again and time the design
# The reference search leaves each net's reduced model behind, which the SDC's later set_load does not reach.
read_spef $spef
sta::worst_slack_cmd max

# Write the constraints as the timer holds them, one command a line
set raw $output.raw
write_sdc -no_timestamp -digits 6 $raw
set file [open $raw]
set text [read $file]
close $file
file delete $raw
regsub -all {\\\n\s*} $text " " text

# Early and late arrival, in ps, of the clock's rising edge at a reference register
proc reference_arrival {pin_name clock_name} {
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] != 1} {
        error "sdc: reference pin $pin_name matches [llength $pins] pins"
    }
    set vertex [lindex [[lindex $pins 0] vertices] 0]
    set found {}
    foreach side {min max} {
        set times {}
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] && $clock eq $clock_name} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
        if {![llength $times]} {
            error "sdc: $clock_name does not reach $pin_name on a rising edge"
        }
        lappend found [tcl::mathfunc::$side {*}$times]
    }
    return $found
}

# Replace each reference pin by its arrival
# The timer takes the reference register's clock path on the data path's own side, the late arrival for -max and
# the early one for -min, for output delays as well as input delays.
set lines {}
set references {}
foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line -> \
            direction value before pin after]} {
        lappend lines $line
        continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $before -> clock] || [string match "*-clock_fall*" $line]} {
        error "sdc: cannot read the clock of: $line"
    }
    set key [list $clock $pin]
    if {![dict exists $references $key]} {
        dict set references $key [reference_arrival $pin $clock]
    }
    lassign [dict get $references $key] early late
    set sides {}
    foreach side {-min -max} {
        if {[string first " $side " " $before $after "] >= 0} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {-min -max}
        set before "$before-min "
    }
    foreach side $sides {
        set arrival [expr {$side eq "-max" ? $late : $early}]
        set number [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
        set words [format "set_%s_delay %.4f %s%s" $direction $number $before $after]
        lappend lines [string map [list " -min " " $side " " -max " " $side "] $words]
    }
}

# Write the file with its header
set referenced [lmap key [dict keys $references] {lindex $key 0}]
set edge_clocks {}
foreach line $lines {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]*)\}\]} $line -> clock]} {
        if {$clock ni $referenced && $clock ni $edge_clocks} {
            lappend edge_clocks $clock
        }
    }
}
set header "$level constraints, $mode mode, $flow_corner corner

Written by flow/handoff/sdc.tcl from $mode_sdc, on $::env(HANDOFF_DB)
with its $flow_corner extraction ([file tail $spef]). Units are ps and fF. Clocks are propagated, and the
derates assume on-chip variation analysis.

Port budgets count from the mean clock arrival at the registers. The project's constraints name a register near
that mean for each clock, and its arrival at this corner is written in here as a number: the late arrival for
-max and the early one for -min, as the timer takes a reference pin. The number is added to each input delay and
taken from each output delay, so the file holds at the $flow_corner corner only and each corner has its own.
Clocks that reach no register of this level keep their budgets against the clock edge, as in sign-off:
[expr {[llength $edge_clocks] ? [join $edge_clocks {, }] : {none}}]

In OpenSTA, read the kit's sequential cells without the condition on the ICG clock arc, as sign-off does, or the
registers behind clock gates go untimed in shift mode (Piopio-ACB hand-off release notes, Constraints).

clock, reference register pin, early and late arrival in ps"
set out [open $output w]
foreach line [split $header \n] {
    puts $out [string trimright "# $line"]
}
dict for {key times} $references {
    puts $out [format "#   %s  %s  %.4f  %.4f" {*}$key {*}$times]
}
puts $out "set_units -time ps -capacitance fF"
puts $out "set_operating_conditions -analysis_type on_chip_variation"
foreach line $lines {
    if {![regexp {^#|^\s*$} $line]} {
        puts $out $line
    }
}
close $out
puts "sdc: wrote $output with [dict size $references] references"
