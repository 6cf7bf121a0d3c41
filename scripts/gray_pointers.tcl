# Gray pointer delay check

set checks 0
set misses 0
proc verdict {name ok detail} {
    global checks misses
    incr checks
    if {$ok} {
        puts "gray_pointers: ok   $name: $detail"
    } else {
        incr misses
        puts "gray_pointers: MISS $name: $detail"
    }
}
proc give_up {name detail} {
    verdict $name 0 $detail
    puts "gray_pointers: $::checks checks, $::misses misses"
    exit 1
}
proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Check the inputs
# A partition is read from its database (GRAY_DB). A top is read flat from its netlists (GRAY_VERILOG, top module
# GRAY_TOP, with the macros' GRAY_LEF and slow GRAY_LIB), and GRAY_INSTANCES names the partition copies in it.
# GRAY_SPEF lists the parasitics, each entry a file or INSTANCE=FILE for a partition copy's own.
set limit_ps [setting GRAY_LIMIT_PS 600]
set spread_ps [setting GRAY_SPREAD_PS 150]
set sdc_file [setting GRAY_SDC ""]
set spefs [setting GRAY_SPEF ""]
set instances [setting GRAY_INSTANCES ""]
set db_file [setting GRAY_DB ""]
set netlists [setting GRAY_VERILOG ""]
if {$sdc_file eq "" || ![file exists $sdc_file]} {
    give_up input "GRAY_SDC is not given or does not exist"
}
if {![llength $spefs]} {
    give_up input "GRAY_SPEF is not given, and the delays need the routed parasitics"
}
foreach entry $spefs {
    set path [lindex [split $entry =] end]
    if {![file exists $path]} {
        give_up input "parasitics $path do not exist"
    }
}
if {$db_file eq "" && ![llength $netlists]} {
    give_up input "neither GRAY_DB nor GRAY_VERILOG is given"
}

# Read the design at the slow corner
set flow_corner SS
source flow/common/liberty.tcl
if {$db_file ne ""} {
    if {![file exists $db_file]} {
        give_up input "database $db_file does not exist"
    }
    puts "gray_pointers: reading $db_file"
    read_db $db_file
} else {
    source flow/common/lef.tcl
    foreach lef [setting GRAY_LEF ""] {
        read_lef $lef
    }
    foreach lib [setting GRAY_LIB ""] {
        read_liberty $lib
    }
    foreach netlist $netlists {
        if {![file exists $netlist]} {
            give_up input "netlist $netlist does not exist"
        }
        puts "gray_pointers: reading $netlist"
        read_verilog $netlist
    }
    link_design [setting GRAY_TOP acb_top]
}

# Time the built trees with the 5% late derate
# The limits are the specification's for the slow corner with its late derate, so the derate is set here whatever
# the constraints say.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_timing_derate -late -cell_delay -net_delay 1.05

# Read the parasitics
# In this sta, every read_spef binds the corners to the parasitics of that read alone, so a read with -path for
# each partition copy would keep only the last one. The copies' parasitics are joined to the top's in one flat file.
set copies {}
set plain {}
foreach entry $spefs {
    set parts [split $entry =]
    if {[llength $parts] == 2} {
        dict set copies [lindex $parts 0] [lindex $parts 1]
    } else {
        lappend plain $entry
    }
}
if {[dict size $copies]} {
    set copy_files [lsort -unique [dict values $copies]]
    if {[llength $plain] != 1 || [llength $copy_files] != 1} {
        give_up input "a flat read needs one top SPEF and one SPEF for every partition copy"
    }
    set work [setting GRAY_WORK build/checks/gray_pointers]
    file mkdir $work
    puts "gray_pointers: joining $plain and [dict size $copies] copies of $copy_files"
    if {[catch {exec python3 scripts/flat_spef.py --top [lindex $plain 0] --partition [lindex $copy_files 0] \
                    --instances {*}[dict keys $copies] --out $work/flat.spef} said]} {
        give_up input "the SPEF files could not be joined: $said"
    }
    set plain [list $work/flat.spef]
}
foreach entry $plain {
    puts "gray_pointers: reading $entry"
    read_spef $entry
}

# List the pins of nets that the parasitics leave out
# The report names the driver pin of each such net on a line of its own.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+} $annotation]} {
    give_up parasitics "report_parasitic_annotation gave no count"
}
set unannotated {}
foreach line [split $annotation "\n"] {
    dict set unannotated [string trim $line] 1
}

# Find a register bus by name, as bit index and instance
# The flops keep the bus name and bit, followed by the cell kind that synthesis gave (write_gray[0]$_SDFFE_PN0P_).
proc registers {bus} {
    set found {}
    foreach cell [get_cells -quiet "$bus*"] {
        set tail [string range [get_full_name $cell] [string length $bus] end]
        if {[regexp {^\[([0-9]+)\](\$.*)?$} $tail -> bit]} {
            dict set found $bit $cell
        }
    }
    return $found
}

# Give the delay from a register's clock pin to the synchronizer's D pin along the worst path, and the path's pins
# With propagated clocks the path begins at the register's output, and its arrivals count from the clock's source,
# so the late clock arrival at the clock pin is taken off.
proc bit_delay {source sink} {
    set clock_pin {}
    foreach pin [get_pins -of_objects $source] {
        if {[get_property $pin is_register_clock]} {
            lappend clock_pin $pin
        }
    }
    set data_pin [get_pins -of_objects $sink -filter "lib_pin_name == D"]
    if {[llength $clock_pin] != 1 || [llength $data_pin] != 1} {
        return {}
    }
    set paths [find_timing_paths -from $clock_pin -to $data_pin -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set pins {}
    foreach point [get_property [lindex $paths 0] points] {
        lappend pins [get_full_name [get_property $point pin]]
        set end [get_property $point arrival]
    }
    set start [get_property $clock_pin arrival_max_rise]
    return [list [expr {$end - $start}] $pins]
}

# Measure every bit of both pointers in each partition copy
set copies [expr {[llength $instances] ? $instances : [list ""]}]
set pointers {write_gray u_write_gray_sync read_gray u_read_gray_sync}
foreach copy $copies {
    set prefix [expr {$copy eq "" ? "" : "$copy/"}]
    set label [expr {$copy eq "" ? "" : "$copy."}]
    foreach {pointer sync} $pointers {
        set sources [registers ${prefix}u_elastic_buffer.$pointer]
        set sinks [registers ${prefix}u_elastic_buffer.$sync.sync_stage1]
        set bits [lsort -integer [dict keys $sources]]
        set paired [expr {[llength $bits] > 1 && $bits eq [lsort -integer [dict keys $sinks]]}]
        verdict ${label}${pointer}_bits $paired \
            "[llength $bits] source flops and [dict size $sinks] first synchronizer stages"
        if {!$paired} {
            continue
        }

        # Time each bit against the limit
        set delays {}
        foreach bit $bits {
            set source [dict get $sources $bit]
            set sink [dict get $sinks $bit]
            set measured [bit_delay $source $sink]
            set item ${label}${pointer}_bit$bit
            if {![llength $measured]} {
                verdict $item 0 "no timed path from [get_full_name $source] to [get_full_name $sink]"
                continue
            }
            lassign $measured delay pins
            set bare {}
            foreach pin $pins {
                if {[dict exists $unannotated $pin]} {
                    lappend bare $pin
                }
            }
            if {[llength $bare]} {
                verdict $item 0 "nets without parasitics on the path, driven from [lrange $bare 0 3]"
                continue
            }
            lappend delays $delay
            verdict $item [expr {$delay <= $limit_ps}] [format "%.1f ps from %s to %s, limit %s ps" \
                $delay [get_full_name $source] [get_full_name $sink] $limit_ps]
        }

        # Compare the bits of the pointer
        if {[llength $delays] == [llength $bits]} {
            set spread [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
            verdict ${label}${pointer}_spread [expr {$spread <= $spread_ps}] [format \
                "%.1f ps between %.1f and %.1f ps over %d bits, limit %s ps" $spread \
                [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] [llength $bits] $spread_ps]
        } else {
            verdict ${label}${pointer}_spread 0 "not every bit was timed"
        }
    }
}

puts "gray_pointers: $checks checks, $misses misses"
exit [expr {$misses ? 1 : 0}]
