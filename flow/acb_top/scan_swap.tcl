# Scan flop swap

source flow/acb_top/setup.tcl
open_stage 2_4_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing, so the scan flops would have no enable"
}

# Replace every plain flop by its scan twin of the same drive and threshold voltage
# The kit's SDFH has the same CLK, D and QN pins plus SE and SI, but odb swaps only between masters with the same
# pins, so each flop is rebuilt under its own name. SI takes the flop's own QN until the chains are stitched after
# global placement. Flops with an asynchronous reset have no scan twin and stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $pins QN]
    incr swapped
}
puts "top: $swapped flops swapped to SDFH"

# Move the clock gates to LVT
# The wrapper names the RVT gate, and the clock tree is LVT throughout, as the flops are.
set gate_master [$db findMaster ICGx1_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "top: $gates clock gates moved to LVT"

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "top: $left flops without a scan twin"

save_stage 2_5_scan_swap
