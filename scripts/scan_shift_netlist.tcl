# Netlist and traced chains for the scan shift simulation

# Check the inputs
foreach name {SHIFT_DB SHIFT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "scan_shift: $name is not given"
        exit 1
    }
}
if {![file exists $::env(SHIFT_DB)]} {
    puts "scan_shift: database $::env(SHIFT_DB) does not exist"
    exit 1
}
set out $::env(SHIFT_OUT)
file mkdir $out

# Write the netlist without the physical cells, which have no signal pins
puts "scan_shift: reading $::env(SHIFT_DB)"
read_db $::env(SHIFT_DB)
set block [ord::get_db_block]
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/netlist.v
puts "scan_shift: wrote $out/netlist.v for [$block getName]"

# List the ports
set channel [open $out/chains.txt w]
puts $channel "design [$block getName]"
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    puts $channel "port [$bterm getName] [$bterm getIoType]"
}

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr scan_flops
    }
}
puts $channel "scan_flops $scan_flops"

# Trace a chain from its scan output back to its scan input
# The walk passes scan flops from QN to SI, buffers and inverters from Y to A, and a partition from its scan
# output pin to the scan input pin of the same chain. Anything else ends the trace as broken.
proc trace_chain {bterm} {
    set net [$bterm getNet]
    set flops 0
    set inversions 0
    set segments {}
    for {set step 0} {$step < 100000} {incr step} {
        if {$net eq "NULL"} {
            return [list broken "open pin after $flops flops" $flops $inversions $segments]
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list input [$port getName] $flops $inversions $segments]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list broken "net [$net getName] has no driver after $flops flops" $flops $inversions $segments]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set pin [[$driver getMTerm] getName]
        if {[$master isBlock]} {
            if {![regexp {^scan_out\[([0-9]+)\]$} $pin -> chain]} {
                return [list broken "[$inst getName]/$pin is no scan output" $flops $inversions $segments]
            }
            lappend segments "[$inst getName]:$chain"
            set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
        } elseif {[$master findMTerm SI] ne "NULL"} {
            incr flops
            incr inversions [expr {$pin eq "QN"}]
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} [$master getName]] && [$master findMTerm A] ne "NULL"} {
            incr inversions [string match INV* [$master getName]]
            set net [[$inst findITerm A] getNet]
        } else {
            return [list broken "[$inst getName] ([$master getName]) drives the chain after $flops flops" \
                        $flops $inversions $segments]
        }
    }
    return [list broken "no scan input within $step steps" $flops $inversions $segments]
}

# Trace every chain
set outputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        lappend outputs [list $chain $bterm]
    }
}
set chains 0
foreach entry [lsort -integer -index 0 $outputs] {
    lassign $entry chain bterm
    lassign [trace_chain $bterm] status detail flops inversions segments
    puts $channel [list chain $chain $status $detail $flops $inversions $segments]
    puts "scan_shift: traced chain $chain: $status $detail, $flops flops of this level, $inversions inversions\
          [expr {[llength $segments] ? "through $segments" : ""}]"
    incr chains
}
close $channel
puts "scan_shift: traced $chains chains and counted $scan_flops scan flops in [$block getName]"
