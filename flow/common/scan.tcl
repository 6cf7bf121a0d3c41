# Scan insertion by odb

# Swap each plain flop for its scan twin, keeping its name, place and nets
# scan_replace fails on ASAP7, so the flops are rebuilt one by one. SI stays open until the chains are stitched.
proc scan_swap {pairs vt enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable] getNet]
    if {$enable_net eq "NULL"} {
        error "scan: port $enable has no net"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> base]} {
            continue
        }
        if {![dict exists $pairs $base]} {
            continue
        }
        set scan_master [$db findMaster [dict get $pairs $base]_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "scan: no master [dict get $pairs $base]_ASAP7_75t_$vt"
        }

        # Note the nets and the place, then rebuild the instance under its own name
        set name [$inst getName]
        set nets {}
        foreach term {CLK D QN} {
            dict set nets $term [[$inst findITerm $term] getNet]
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        if {$status ne "NONE"} {
            $scan_inst setLocation {*}$location
            $scan_inst setOrient $orient
            $scan_inst setPlacementStatus $status
        }
        dict for {term net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $term] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: swapped $swapped flops to scan flops"
    return $swapped
}

# Name the clock port behind a register, through clock gates, buffers and inverters
proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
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
        set cell [[$driver getInst] getMaster]
        set input ""
        foreach name {CLK A} {
            if {[$cell findMTerm $name] ne "NULL"} {
                set input $name
                break
            }
        }
        if {$input eq "" || ![regexp {^(ICG|BUF|INV|CKINV|CKBUF|HB)} [$cell getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm $input] getNet]
    }
    return ""
}

# Find the register whose D input the first stage of a synchronizer drives
# The path may pass the synchronizer's reset gate and an inverter, but no other register.
proc scan_second_stage {first} {
    set frontier [list [[$first findITerm QN] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        return $inst
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    error "scan: no second stage behind [$first getName]"
}

# Order a chain's units by place, up one half of the chain's area and down the other
# Both scan ports are on the south edge, so each chain starts and ends there. Within a band the direction
# alternates, so that no link between neighbours is long.
proc scan_order {units band} {
    set xs [lsort -real [lmap unit $units {lindex $unit 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach unit $units {
        if {[lindex $unit 0] < $middle} {
            lappend up $unit
        } else {
            lappend down $unit
        }
    }
    set order {}
    foreach {half rising} [list $up 1 $down 0] {
        set bands {}
        foreach unit $half {
            dict lappend bands [expr {int([lindex $unit 1] / $band)}] $unit
        }
        set keys [lsort -integer [dict keys $bands]]
        if {!$rising} {
            set keys [lreverse $keys]
        }
        set eastward $rising
        foreach key $keys {
            set row [lsort -real -index 0 [dict get $bands $key]]
            if {!$eastward} {
                set row [lreverse $row]
            }
            lappend order {*}$row
            set eastward [expr {!$eastward}]
        }
    }
    return $order
}

# Stitch the chains: each entry is chain, clock port, scan input port, scan output port
# A synchronizer's first and second stage are kept together, so the first stage feeds only the second and no
# chain ends on it. SDFH has only QN, so every link inverts.
proc scan_stitch {chains sync_pattern band} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]

    # Group the scan flops by clock
    set domains {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
            continue
        }
        set root [scan_clock_root $inst]
        if {$root eq ""} {
            error "scan: no clock port found behind [$inst getName]"
        }
        dict lappend domains $root $inst
    }

    # Join each synchronizer's stages into one unit at the first stage's place
    set units {}
    set taken {}
    dict for {root insts} $domains {
        foreach inst $insts {
            if {[string match $sync_pattern [$inst getName]]} {
                set second [scan_second_stage $inst]
                dict set taken [$second getName] 1
                lassign [$inst getLocation] x y
                dict lappend units $root [list [expr {$x / double($micron)}] [expr {$y / double($micron)}] $inst $second]
            }
        }
        foreach inst $insts {
            if {[string match $sync_pattern [$inst getName]] || [dict exists $taken [$inst getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            dict lappend units $root [list [expr {$x / double($micron)}] [expr {$y / double($micron)}] $inst]
        }
    }

    # Split each clock's units west and east between its chains
    set per_clock {}
    foreach {chain clock input output} $chains {
        dict lappend per_clock $clock $chain
    }
    set assigned {}
    dict for {clock numbers} $per_clock {
        if {![dict exists $units $clock]} {
            error "scan: no scan flops in $clock"
        }
        set sorted [lsort -real -index 0 [dict get $units $clock]]
        set count [llength $numbers]
        set size [expr {([llength $sorted] + $count - 1) / $count}]
        foreach chain [lsort -integer $numbers] {
            dict set assigned $chain [lrange $sorted 0 [expr {$size - 1}]]
            set sorted [lrange $sorted $size end]
        }
    }

    # Link the flops from the input port to the output port
    foreach {chain clock input output} $chains {
        set order [scan_order [dict get $assigned $chain] $band]
        set flops {}
        foreach unit $order {
            lappend flops {*}[lrange $unit 2 end]
        }
        set in_net [[$block findBTerm $input] getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block $input]
            [$block findBTerm $input] connect $in_net
        }
        set previous $in_net
        foreach flop $flops {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
                [$flop findITerm QN] connect $previous
            }
        }

        # Move the output port from its tie cell to the last flop
        set out_bterm [$block findBTerm $output]
        set tie_net [$out_bterm getNet]
        $out_bterm disconnect
        $out_bterm connect $previous
        if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
            set loads 0
            foreach iterm [$tie_net getITerms] {
                incr loads [$iterm isInputSignal]
            }
            if {!$loads} {
                foreach iterm [$tie_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tie_net
            }
        }
        puts "scan: chain $chain in $clock from $input to $output has [llength $flops] flops"
    }
}
