# Top routed ECO: clock slew, data slew, setup and hold on the extracted wires

# Read the routed database at the slow and fast corners
source flow/acb_top/setup.tcl
source flow/acb_top/clocks.tcl
set ::clock_tree_built 1
open_stage 5_2_route
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# Read the routed wires' parasitics at both corners
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_2_route.spef
}

# Note each net's pins and each cell's place before the ECO
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set before_pins {}
foreach net [$block getNets] {
    dict set before_pins [$net getName] [net_pins $net]
}
set before_places {}
foreach inst [$block getInsts] {
    dict set before_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set link_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "acb_link"} {
        lappend link_pins [list 0 0 [$inst findITerm clk_core]]
    }
}
set core_registers [core_registers $block]
set internal [partition_insertion $::env(TOP_LINK_LIB_SLOW)]
report_tree 5_3_hold_routed $core_registers $link_pins $internal
global_route -start_incremental

# Size up the clock buffers whose loads see a slow edge
# Routed leaf wires can detour, and a BUFx4 with 16 registers on such a wire gave its registers a 148 ps edge at TT in
# run top-5, against sign-off's 60 ps. Each round sizes every clock buffer whose worst register clock pin is over
# 55 ps at SS up one step of the kit's buffers, and times again. The SS edge is the larger (1.14 to 1.43 times the TT
# edge on run top-5's routed leaves), and the ECO's gate asks for 58 ps at SS, which leaves the sizing a margin.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_slew_limit 55.0
proc clock_pin_slew {name} {
    return [get_property [get_pins $name] slew_max]
}
# Every register of the top, cfg_clk's too: run top-8's gate found cfg_clk registers at 63 ps after three rounds
# that had sized clk_core's tree alone.
set clocked_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend clocked_registers [$inst getName]
    }
}
set sized 0
for {set round 0} {$round < [llength $clock_sizes]} {incr round} {
    set slow {}
    foreach name $clocked_registers {
        if {[clock_pin_slew $name/CLK] > $clock_slew_limit} {
            set net [[[$block findInst $name] findITerm CLK] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set slow [[$iterm getInst] getName] 1
                }
            }
        }
    }
    set steps 0
    set stuck {}
    foreach name [dict keys $slow] {
        set inst [$block findInst $name]
        set at [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
        if {$at < 0 || $at == [llength $clock_sizes] - 1} {
            lappend stuck [list $name [[$inst getMaster] getName]]
            continue
        }
        replace_cell $name [lindex $clock_sizes [expr {$at + 1}]]
        incr steps
    }
    puts "eco: clock slew round $round, [dict size $slow] drivers over $clock_slew_limit ps, $steps sized up"
    if {[llength $stuck]} {
        puts "eco: [llength $stuck] clock drivers cannot be sized up, among them\
            [join [lmap item [lrange $stuck 0 4] {format "%s (%s)" {*}$item}] {, }]"
    }
    incr sized $steps
    if {!$steps} {
        break
    }
}

puts "eco: $sized clock buffer size steps"

# Repair slew and capacitance on the extracted wires
# The routed wires of some long data nets leave their loads over the kit's 320 ps limit at SS.
repair_design -slew_margin 10 -cap_margin 10

# Size up the drivers of the nets whose edge is still slow
# With the wires read from SPEF, repair_design takes each net for repaired without buffering it (EST-0027: it falls
# back to wire load models): in run top-8's third round it found 50 slew misses and left 29, at the outputs of
# placement's repair buffers and the loads of their long routed wires. Sizing a driver keeps its net's wires, so
# the extracted figures stay valid. Each pass sizes every driver of a missing pin one step up within its family
# and Vt, and times again, eight passes at most; a driver without a larger size, or a macro's, is listed.
# The aim is 10% under the kit's limit, because the round's new route moves a long net's edge by that much: in run
# top-14 every round sized to 315 ps and its route left four to nine pins over 320 ps, up to 338.3 ps.
set slew_limit 288.0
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
            if {![regexp "^${family}x(\[0-9\]+)(f?)_ASAP7_75t_${vt}\$" $name match size]} {
                continue
            }
            if {$size > $now && $size < $best_strength} {
                set best $name
                set best_strength $size
            }
        }
    }
    return $best
}
proc size_slew_drivers {label} {
    global block slew_limit
    set steps_total 0
    for {set pass 0} {$pass < 8} {incr pass} {
        set drivers {}
        foreach item [slew_violators] {
            lassign $item pin limit slew
            if {$slew <= $slew_limit} {
                continue
            }
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                continue
            }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set drivers [[$iterm getInst] getName] 1
                }
            }
        }
        set steps 0
        set slew_stuck {}
        foreach name [dict keys $drivers] {
            set master [[[$block findInst $name] getMaster] getName]
            set larger [larger_size $master]
            if {$larger eq ""} {
                lappend slew_stuck "$name ($master)"
                continue
            }
            if {[catch {replace_cell $name $larger} error]} {
                lappend slew_stuck "$name ($master: $error)"
                continue
            }
            incr steps
        }
        puts "eco: slew pass $pass $label, [dict size $drivers] drivers of pins over $slew_limit ps, $steps sized up"
        if {[llength $slew_stuck]} {
            puts "eco: cannot size up [join [lrange $slew_stuck 0 9] {, }]"
        }
        incr steps_total $steps
        if {!$steps} {
            break
        }
    }
    return $steps_total
}
set slew_steps [size_slew_drivers "before timing repair"]

# Repair setup with the extracted wires
# The global routes left a few tens of ps of setup on long nets of the alignment manager, which sizing and
# buffering mend here on the real wires.
repair_timing -setup -setup_margin 0 -repair_tns 100

# Repair hold with the extracted wires
# The flow's hold figure on extracted wires equalled sign-off's in run top-5 (+2.0 ps both), so the margin covers
# the new wires of this ECO only. The kit's delay cells are freed for this repair alone, as in the clock tree stage,
# HB4xp67 excepted.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R \
    HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R}]
repair_timing -hold -setup_margin 10 -hold_margin 5 -verbose
set_dont_use [get_lib_cells {HB*xp67_ASAP7*}]

# Size the slew drivers again after the timing repairs
# Setup repair sizes loads up and hold repair hangs delay cells on nets, both after the first slew pass.
incr slew_steps [size_slew_drivers "after timing repair"]

# Split the loads of a clock buffer that the largest size does not mend
# Such a buffer drives a leaf whose registers lie far apart on a detoured wire. A second buffer on the same input
# takes the half of the loads beyond the median along the longer side of their box, and both get the tree's BUFx12.
# The split comes after hold repair: its new nets have no extracted wires yet, so the timer takes their registers
# for early (the earliest register read 429 ps against 470 ps before the split, in a trial on run top-5's routed
# database), and hold repair would buffer the paths from them on that figure.
proc clone_clock_driver {inst master} {
    global block
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set x 0
    set y 0
    foreach load $far {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
    }
    # A buffer split in an earlier round may be split again: its clone then takes the next free number.
    set name "[$inst getName]_split"
    set count 1
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
        incr count
        set name "[$inst getName]_split$count"
    }
    set clone [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $clone setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $clone setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$clone findITerm A] connect $input
    [$clone findITerm Y] connect $net
    foreach load $far {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
    }
    replace_cell [$inst getName] $master
    return [list [llength $far] $name]
}
set split 0
foreach item $stuck {
    set name [lindex $item 0]
    if {[lsearch -exact $clock_sizes [[[$block findInst $name] getMaster] getName]] < 0} {
        puts "eco: $name is no buffer of the tree and keeps its loads"
        continue
    }
    lassign [clone_clock_driver [$block findInst $name] BUFx12_ASAP7_75t_L] moved clone
    puts "eco: split $name, $moved loads to $clone"
    incr split
}
global_connect
set over 0
foreach name $clocked_registers {
    if {[clock_pin_slew $name/CLK] > $clock_slew_limit} {
        incr over
    }
}
puts "eco: $sized clock buffer size steps, $split split, $over register clock pins still over $clock_slew_limit ps at SS"

# Legalize only the new and resized cells, a site clear of their neighbours
# Every other cell is locked, so that its wires stay where the router left them. A new cell set against a routed
# cell took away the access point of its pin (DRT-1231 in run top-5), so the new and resized cells keep one site
# free on each side.
set locked {}
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict exists $before_places $name] &&
        [dict get $before_places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        lappend changed_cells $name
    }
}
puts "eco: [llength $changed_cells] new or resized cells to legalize"
foreach name $changed_cells {
    dpl::set_padding_inst [$block findInst $name] 1 1
}
detailed_placement
foreach name $changed_cells {
    dpl::set_padding_inst [$block findInst $name] 0 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the nets whose pins changed or that reach a new, moved or resized cell
# Their wires are taken out here, and every other signal wire below, before the route.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$changed || ![dict exists $before_places [$inst getName]] ||
            [dict get $before_places [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            set changed 1
            break
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco: took the wires of $rerouted more nets out; $unrouted nets to route"
global_route -end_incremental

# Route every signal net again on the guides of the incremental global route
# Routed incrementally, around the wires that the ECO kept, the router stopped at 4,128 markers in run top-8's first
# round and at 4,335 in run top-9's, shorts and spacing on M2 to M7 that its later passes left alone, and taking out
# the wires of every net that a marker named and routing them again (three passes) left all 4,335. The first
# detailed route of the same guides ends with none, so each round takes out every signal wire, keeps the guides and
# routes the whole top again.
proc route_all {build} {
    detailed_route -output_drc $build/reports/5_3_hold_drc.rpt -droute_end_iter 20 -verbose 1
}
set unguided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
        incr unguided
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
if {$unguided} {
    error "eco: $unguided nets have no global route guide"
}
puts "eco: routing every signal net again on its guides"
route_all $build
global_connect

# Count the router's remaining violations
set markers 0
set channel [open $build/reports/5_3_hold_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $channel

# Save the stage
save_stage 5_3_hold
set channel [open $build/reports/5_3_hold.txt w]
foreach line [list "report: 5_3_hold clock_size_steps $sized" "report: 5_3_hold clock_splits $split" \
                  "report: 5_3_hold slew_size_steps $slew_steps" \
                  "report: 5_3_hold rerouted_nets $rerouted" "report: 5_3_hold drc_markers $markers"] {
    puts $line
    puts $channel $line
}
close $channel
