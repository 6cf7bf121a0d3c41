# Top with routes that miss moved cells

# Read the globally routed top from CASE_DB and write a copy with eight buffers moved to CASE_OUT
# The copy keeps the stored guides of the moved buffers' nets, so that an incremental route restores routes that
# miss the buffers' pins, as in run top-15's global route stage.
source flow/acb_top/setup.tcl
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set names [lsort [lmap inst [$block getInsts] {
    expr {[string match BUFx*_ASAP7_75t_* [[$inst getMaster] getName]] &&
          [$inst getPlacementStatus] eq "PLACED" ? [$inst getName] : [continue]}
}]]
if {[llength $names] < 8} {
    error "stale_guides: fewer than eight placed buffers in $::env(CASE_DB)"
}

# Move every 250th buffer 60 sites along its row
set moved 0
for {set index 0} {$index < [llength $names] && $moved < 8} {incr index 250} {
    set inst [$block findInst [lindex $names $index]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![llength [$net getGuides]]} {
            error "stale_guides: net [$net getName] has no stored guides"
        }
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 60 * $site_width}] $y
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            puts "stale_guides: moved [$inst getName], net [[$iterm getNet] getName]"
        }
    }
    incr moved
}
write_db $::env(CASE_OUT)
