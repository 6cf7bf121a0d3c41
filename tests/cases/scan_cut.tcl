# Cut scan chain for the scan shift check

# Read a stitched database from CASE_DB and write a copy to CASE_OUT with one link of chain 2 open
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Walk chain 2 back from its scan output to its 100th flop
set net [[$block findBTerm {scan_out[2]}] getNet]
set flops 0
while {$flops < 100} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "case: chain 2 ends at net [$net getName] after $flops flops"
    }
    set inst [$driver getInst]
    set input [expr {[[$inst getMaster] findMTerm SI] ne "NULL" ? "SI" : "A"}]
    incr flops [expr {$input eq "SI"}]
    set net [[$inst findITerm $input] getNet]
}

# Leave that flop's scan input open
[$inst findITerm SI] disconnect
puts "case: opened the scan input of [$inst getName], flop $flops from scan_out\[2\]"
write_db $::env(CASE_OUT)
