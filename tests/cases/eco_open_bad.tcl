# Bad routed top for the ECO gate: a cell off its wires

# Read the routed top from CASE_DB and write a copy with one buffer moved to CASE_OUT
# The buffer, the first placed one by name (the distribution's buffers are fixed), moves 3 um along its row, so
# that the routed wires of its nets end where its pins were and both nets are open, as run top-9's two were on M1.
source flow/acb_top/setup.tcl
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set names [lsort [lmap inst [$block getInsts] {
    expr {[string match BUFx*_ASAP7_75t_* [[$inst getMaster] getName]] &&
          [$inst getPlacementStatus] eq "PLACED" ? [$inst getName] : [continue]}
}]]
if {![llength $names]} {
    error "eco_open_bad: no buffer in $::env(CASE_DB)"
}
set inst [$block findInst [lindex $names 0]]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 3 * [$block getDbUnitsPerMicron]}] $y
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        puts "eco_open_bad: moved [$inst getName], net [[$iterm getNet] getName]"
    }
}
write_db $::env(CASE_OUT)
