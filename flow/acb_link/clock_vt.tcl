# Link partition clock cells to LVT

# Read the filled database at the slow and fast corners
source flow/acb_link/settings.tcl
set flow_corners $repair_corners
source flow/common/liberty.tcl
source flow/common/report.tcl
read_db $build/5_5_fill.odb
source flow/common/cells.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]
set db [ord::get_db]

# Cells on the clock networks
# The walk starts at each clock port and passes buffers, inverters and clock gates; it stops at registers. A cell
# whose output drives nothing is one of the tree builder's dummy loads, which add load to balance a branch.
proc clock_network_cells {} {
    global block
    set cells {}
    set frontier {}
    foreach name {clk_core rx_clk} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock vt: no net on the $name port"
        }
        lappend frontier [$bterm getNet]
    }
    set seen {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
                continue
            }
            dict set cells [$inst getName] $inst
            if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
            }
        }
    }
    return [dict values $cells]
}

# Give every clock cell its LVT twin
# The tree builder takes its dummy loads from every inverter of the library, whatever its threshold voltage (run
# link-5: 112 of 169 not LVT). An LVT twin has the same footprint and pins, so every routed wire stays as it is.
set cells [clock_network_cells]
set swapped {}
foreach inst $cells {
    set master [$inst getMaster]
    if {![regexp {^(.+)_ASAP7_75t_(R|SL)$} [$master getName] -> base vt]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    if {$twin eq "NULL" || $twin eq ""} {
        error "clock vt: [$master getName] of [$inst getName] has no LVT twin"
    }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        error "clock vt: the LVT twin of [$master getName] has another footprint"
    }
    $inst swapMaster $twin
    lappend swapped "[$inst getName] ([$master getName])"
}
set left 0
foreach inst [clock_network_cells] {
    if {![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    error "clock vt: $left clock cells are still not LVT"
}
puts "report: 5_6_clock_vt clock_cells [llength $cells] swapped_to_lvt [llength $swapped]"
foreach item [lrange $swapped 0 9] {
    puts "clock vt: swapped $item"
}

# Report and save the stage
check_placement -verbose
report_stage 5_6_clock_vt 0
write_db $build/5_6_clock_vt.odb
