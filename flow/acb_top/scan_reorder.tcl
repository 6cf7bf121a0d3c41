# Scan chain reorder by clock leaf

# The file runs at the global level of the stage that sources it, so it sets none of that stage's own names (units,
# core_registers, link_pins, internal), and block keeps its value. The stage estimates the new links afterwards.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set first_stage_pattern *sync_stage1*
set reorder_misses {}
if {[info commands pin_arrival] eq ""} {
    error "scan reorder: the clock tree helpers are not loaded, so no leaf has a clock arrival"
}

# Weigh a picosecond between leaves as 3 um of wire
# Leaves are joined by their early clock arrival as well as by place, because a link into a later leaf loses that
# difference from its hold slack. On run top-6's clock tree database, with its hold buffers taken out, the reorder
# left 328 scan inputs short of hold at the fast corner without this weight and 178 with it, for 2% more SI wire.
# A weight of 10 saved only 14 more.
set skew_weight 3.0
set leaf_arrivals {}

# Trace a chain back from its scan output
# The walk passes scan flops from QN to SI, buffers and inverters from Y to A, and a partition from its scan
# output pin to the scan input pin of the same chain, as the scan shift check does. The flops come back in shift
# order, from the scan input.
proc trace_scan_chain {bterm} {
    set net [$bterm getNet]
    set flops {}
    set partitions {}
    for {set step 0} {$step < 100000} {incr step} {
        if {$net eq "NULL"} {
            return [list broken "open pin after [llength $flops] flops" [lreverse $flops] $partitions]
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list input [$port getName] [lreverse $flops] $partitions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list broken "net [$net getName] has no driver after [llength $flops] flops" \
                [lreverse $flops] $partitions]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {![regexp {^scan_out\[([0-9]+)\]$} [[$driver getMTerm] getName] -> inner]} {
                return [list broken "[$inst getName] drives the chain from a pin that is no scan output" \
                    [lreverse $flops] $partitions]
            }
            lappend partitions [$inst getName]
            set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
        } elseif {[$master findMTerm SI] ne "NULL"} {
            lappend flops $inst
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} [$master getName]] && [$master findMTerm A] ne "NULL"} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list broken "[$inst getName] ([$master getName]) drives the chain after [llength $flops] flops" \
                [lreverse $flops] $partitions]
        }
    }
    return [list broken "no scan input within $step steps" [lreverse $flops] $partitions]
}

# Name the clock port behind a leaf, through the tree's buffers and inverters and the clock gates
proc leaf_clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$gate findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Print the misses and stop
proc stop_on_misses {misses state} {
    if {![llength $misses]} {
        return
    }
    foreach miss $misses {
        puts "top: MISS [lindex $miss 0]: [lindex $miss 1]"
    }
    error "scan reorder: [llength $misses] misses $state"
}

proc leaf_of {flop} {
    return [[$flop findITerm CLK] getNet]
}

# Centre of an instance or a pin box, in um
proc box_centre {box} {
    global micron
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# Place a flop at its centre and its leaf's early clock arrival, scaled to um
proc flop_point {flop} {
    global leaf_arrivals skew_weight
    set leaf [leaf_of $flop]
    if {![dict exists $leaf_arrivals $leaf]} {
        dict set leaf_arrivals $leaf [pin_arrival [$flop findITerm CLK] min]
    }
    return [list {*}[box_centre [$flop getBBox]] [expr {$skew_weight * [dict get $leaf_arrivals $leaf]}]]
}

# Count the links that change leaf and add up their length from QN to SI
# The length is the Manhattan distance between the two pins, whatever buffers the link passes.
proc chain_figures {flops} {
    set changes 0
    set wire 0.0
    set previous ""
    foreach flop $flops {
        if {$previous ne ""} {
            incr changes [expr {[leaf_of $previous] ne [leaf_of $flop]}]
            lassign [box_centre [[$previous findITerm QN] getBBox]] x0 y0
            lassign [box_centre [[$flop findITerm SI] getBBox]] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set previous $flop
    }
    return [list $changes $wire]
}

# Order points for a short open path between two fixed points
# Points are {x y z} with the Manhattan distance. Nearest neighbour first, then 2-opt moves until none shortens the
# path by more than a nanometre.
proc open_tour {points start end} {
    set left {}
    for {set index 0} {$index < [llength $points]} {incr index} {
        lappend left $index
    }
    set order {}
    lassign $start x y z
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        set position 0
        foreach index $left {
            lassign [lindex $points $index] px py pz
            set distance [expr {abs($px - $x) + abs($py - $y) + abs($pz - $z)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $position
            }
            incr position
        }
        set index [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $index
        lassign [lindex $points $index] x y z
    }

    set count [llength $order]
    set path [list $start {*}[lmap index $order {lindex $points $index}] $end]
    for {set pass 0} {$pass < 100} {incr pass} {
        set improved 0
        for {set i 1} {$i < $count} {incr i} {
            lassign [lindex $path [expr {$i - 1}]] ax ay az
            lassign [lindex $path $i] bx by bz
            set ab [expr {abs($bx - $ax) + abs($by - $ay) + abs($bz - $az)}]
            for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
                lassign [lindex $path $j] cx cy cz
                lassign [lindex $path [expr {$j + 1}]] dx dy dz
                set gain [expr {$ab + abs($dx - $cx) + abs($dy - $cy) + abs($dz - $cz)
                    - abs($cx - $ax) - abs($cy - $ay) - abs($cz - $az)
                    - abs($dx - $bx) - abs($dy - $by) - abs($dz - $bz)}]
                if {$gain > 0.001} {
                    set order [lreplace $order [expr {$i - 1}] [expr {$j - 1}] \
                        {*}[lreverse [lrange $order [expr {$i - 1}] [expr {$j - 1}]]]]
                    set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
                    lassign [list $cx $cy $cz] bx by bz
                    set ab [expr {abs($bx - $ax) + abs($by - $ay) + abs($bz - $az)}]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return $order
}

# Trace every chain from its scan output
set chain_outputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        lappend chain_outputs [list $chain $bterm]
    }
}
set chain_outputs [lsort -integer -index 0 $chain_outputs]
set chains_before {}
set chain_owner {}
foreach entry $chain_outputs {
    lassign $entry chain bterm
    lassign [trace_scan_chain $bterm] status detail flops partitions
    if {$status ne "input"} {
        lappend reorder_misses [list chain_$chain "trace broken: $detail"]
    } elseif {$detail ne "scan_in\[$chain\]"} {
        lappend reorder_misses [list chain_$chain "starts at $detail, not scan_in\[$chain\]"]
    }
    foreach flop $flops {
        if {[dict exists $chain_owner $flop]} {
            lappend reorder_misses [list chain_$chain "[$flop getName] is also on chain [dict get $chain_owner $flop]"]
        }
        dict set chain_owner $flop $chain
    }
    dict set chains_before $chain [list $flops $partitions]
}
puts "top: traced [llength $chain_outputs] scan chains with [dict size $chain_owner] flops of the top"

# Find each chain's clock domain
# A chain that mixes domains would need a lockup latch, so it stops the reorder as a broken chain does.
set leaf_domains {}
set chain_domains {}
dict for {chain entry} $chains_before {
    set roots {}
    foreach flop [lindex $entry 0] {
        set leaf [leaf_of $flop]
        if {![dict exists $leaf_domains $leaf]} {
            dict set leaf_domains $leaf [leaf_clock_root $leaf]
        }
        set root [dict get $leaf_domains $leaf]
        if {$root eq ""} {
            lappend reorder_misses [list chain_$chain "no clock port found behind [$flop getName]"]
        }
        dict set roots $root 1
    }
    if {[dict size $roots] > 1} {
        lappend reorder_misses [list chain_$chain "mixes the clock domains [lsort [dict keys $roots]]"]
    }
    dict set chain_domains $chain [lindex [dict keys $roots] 0]
}

# Stop before any change on a broken input
stop_on_misses $reorder_misses "in the chains as stitched, nothing changed"

# Order each chain by leaf
# A synchronizer's first stage and the flop after it move as one unit, and the first and last units stay in
# place, so every chain keeps its ends and no first stage comes to an end. Leaves are visited once each, from
# the leaf of the first unit to that of the last, on a short path between their centres. Within a leaf the units
# run from the previous leaf's exit towards the centre of the next.
set chains_after {}
set kept 0
set paired 0
dict for {chain entry} $chains_before {
    lassign $entry flops partitions
    if {[llength $partitions] || [llength $flops] < 4} {
        dict set chains_after $chain $flops
        incr kept
        continue
    }

    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set flop [lindex $flops $index]
        if {[string match $first_stage_pattern [$flop getName]] && $index + 1 < [llength $flops]} {
            incr index
            incr paired
            lappend units [list $flop [lindex $flops $index]]
        } else {
            lappend units [list $flop]
        }
    }
    set head [lindex $units 0]
    set tail [lindex $units end]

    # Group the middle units by the leaf of their first flop
    set leaf_units {}
    foreach unit [lrange $units 1 end-1] {
        dict lappend leaf_units [leaf_of [lindex $unit 0]] $unit
    }
    set leaf_names {}
    set leaf_points {}
    dict for {leaf members} $leaf_units {
        set sum_x 0.0
        set sum_y 0.0
        foreach unit $members {
            lassign [flop_point [lindex $unit 0]] x y z
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend leaf_names $leaf
        lappend leaf_points [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $z]
    }

    # Visit the leaves from the head's leaf to the tail's
    set head_exit [flop_point [lindex $head end]]
    set tail_entry [flop_point [lindex $tail 0]]
    set first_leaf [lsearch -exact $leaf_names [leaf_of [lindex $head end]]]
    set last_leaf [lsearch -exact $leaf_names [leaf_of [lindex $tail 0]]]
    if {$last_leaf == $first_leaf} {
        set last_leaf -1
    }
    set free {}
    for {set index 0} {$index < [llength $leaf_names]} {incr index} {
        if {$index != $first_leaf && $index != $last_leaf} {
            lappend free $index
        }
    }
    set tour_start [expr {$first_leaf >= 0 ? [lindex $leaf_points $first_leaf] : $head_exit}]
    set tour_end [expr {$last_leaf >= 0 ? [lindex $leaf_points $last_leaf] : $tail_entry}]
    set tour [lmap index [open_tour [lmap index $free {lindex $leaf_points $index}] $tour_start $tour_end] {
        lindex $free $index
    }]
    if {$first_leaf >= 0} {
        set tour [linsert $tour 0 $first_leaf]
    }
    if {$last_leaf >= 0} {
        lappend tour $last_leaf
    }

    # Run through each leaf towards the next
    set order $head
    set exit $head_exit
    foreach leaf_index $tour next_index [lrange $tour 1 end] {
        set members [dict get $leaf_units [lindex $leaf_names $leaf_index]]
        set target [expr {$next_index ne "" ? [lindex $leaf_points $next_index] : $tail_entry}]
        set points [lmap unit $members {flop_point [lindex $unit 0]}]
        foreach index [open_tour $points $exit $target] {
            lappend order {*}[lindex $members $index]
        }
        set exit [flop_point [lindex $order end]]
    }
    lappend order {*}$tail
    dict set chains_after $chain $order
}

puts "top: $paired synchronizer first stages kept with the flop after them"

# Stitch the new orders
# Each scan input takes its predecessor's QN net directly. A buffer or inverter that the old link passed and that
# now drives nothing is removed, back to the net that still has a load.
set stale {}
set relinked 0
dict for {chain order} $chains_after {
    set previous [lindex $order 0]
    foreach flop [lrange $order 1 end] {
        set output [[$previous findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "[$previous getName]_scan_q"]
            [$previous findITerm QN] connect $output
        }
        set input [$flop findITerm SI]
        set old [$input getNet]
        if {$old ne $output} {
            $input disconnect
            $input connect $output
            incr relinked
            if {$old ne "NULL"} {
                lappend stale [$old getName]
            }
        }
        set previous $flop
    }
}
set removed 0
foreach name [lsort -unique $stale] {
    set net [$block findNet $name]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$loads || $driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} {
            break
        }
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $upstream
    }
}
puts "top: $relinked scan inputs relinked, $removed link buffers left without a load removed"

# Check the new chains against the old and report them
dict for {chain entry} $chains_before {
    lassign $entry flops partitions
    lassign [trace_scan_chain [$block findBTerm "scan_out\[$chain\]"]] status detail after after_partitions
    set domain [dict get $chain_domains $chain]
    if {$status ne "input" || $detail ne "scan_in\[$chain\]"} {
        lappend reorder_misses [list chain_$chain "traced $status to $detail after the reorder"]
    }
    if {[llength $after] != [llength $flops]} {
        lappend reorder_misses [list chain_$chain "[llength $after] flops after the reorder, [llength $flops] before"]
    } elseif {[lsort $after] ne [lsort $flops]} {
        lappend reorder_misses [list chain_$chain "holds other flops after the reorder"]
    }
    if {$after_partitions ne $partitions} {
        lappend reorder_misses [list chain_$chain "passes {$after_partitions} after the reorder, {$partitions} before"]
    }
    if {[llength $flops] && ([lindex $after 0] ne [lindex $flops 0] || [lindex $after end] ne [lindex $flops end])} {
        lappend reorder_misses [list chain_$chain "changed its first or last flop"]
    }
    foreach flop $after {
        set leaf [leaf_of $flop]
        set root [expr {[dict exists $leaf_domains $leaf] ? [dict get $leaf_domains $leaf] : [leaf_clock_root $leaf]}]
        if {$root ne $domain} {
            lappend reorder_misses [list chain_$chain "[$flop getName] in '$root' on a chain in $domain"]
        }
    }
    foreach index [lsearch -all [lmap flop $flops {string match $first_stage_pattern [$flop getName]}] 1] {
        set first [lindex $flops $index]
        set position [lsearch -exact $after $first]
        if {[lindex $after [expr {$position + 1}]] ne [lindex $flops [expr {$index + 1}]]} {
            lappend reorder_misses [list chain_$chain "[$first getName] no longer feeds the flop it fed"]
        }
    }
    if {![llength $flops]} {
        continue
    }
    lassign [chain_figures $flops] changes_before wire_before
    lassign [chain_figures $after] changes_after wire_after
    puts [format "top: chain %d in %s has %d flops, leaf changes %d before and %d after, SI wire %.0f um before\
        and %.0f um after" $chain $domain [llength $flops] $changes_before $changes_after $wire_before $wire_after]
}
puts "top: $kept chains kept their order, as they pass a partition or have fewer than four flops"

stop_on_misses $reorder_misses "after the reorder"
