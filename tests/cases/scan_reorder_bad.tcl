# Broken top scan chains for the scan reorder

# Read the top's clock tree database from CASE_DB, break two chains and source the reorder, which must stop
source flow/acb_top/clocks.tcl
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Walk a chain back from its scan output to one of its flops
proc chain_flop {chain count} {
    global block
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops 0
    while {$flops < $count} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "case: chain $chain ends at net [$net getName] after $flops flops"
        }
        set inst [$driver getInst]
        set input [expr {[[$inst getMaster] findMTerm SI] ne "NULL" ? "SI" : "A"}]
        incr flops [expr {$input eq "SI"}]
        set net [[$inst findITerm $input] getNet]
    }
    return $inst
}

# Leave a scan input of chain 33 open
set open_flop [chain_flop 33 100]
[$open_flop findITerm SI] disconnect
puts "case: opened the scan input of [$open_flop getName], flop 100 from scan_out\[33\]"

# Move a cfg_clk flop from chain 36 into chain 32
set moved [chain_flop 36 40]
set after_moved [chain_flop 36 39]
set host [chain_flop 32 200]
set after_host [chain_flop 32 199]
set moved_input [[$moved findITerm SI] getNet]
[$after_moved findITerm SI] disconnect
[$after_moved findITerm SI] connect $moved_input
[$moved findITerm SI] disconnect
[$moved findITerm SI] connect [[$host findITerm QN] getNet]
[$after_host findITerm SI] disconnect
[$after_host findITerm SI] connect [[$moved findITerm QN] getNet]
puts "case: moved [$moved getName] from chain 36 into chain 32 after [$host getName]"

source flow/acb_top/scan_reorder.tcl
