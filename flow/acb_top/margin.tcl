# Top setup margin by threshold voltage

# Read the routed ECO's result and its extraction at both corners
source flow/acb_top/setup.tcl
source flow/acb_top/clocks.tcl
set ::clock_tree_built 1
open_stage 5_3_eco
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco.spef
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Note each cell's place, size and pins
proc cell_shape {inst} {
    set master [$inst getMaster]
    set pins [lmap iterm [$inst getITerms] {list [[$iterm getMTerm] getName] [[$iterm getNet] getName]}]
    return [list [$inst getLocation] [$master getWidth] [$master getHeight] [lsort $pins]]
}
set before {}
set masters {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_shape $inst]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Swap threshold voltages on the paths under the margin
# The top's setup figure is held at the 12.9 ps of the last signed-off top (run top-12), so paths under 14 ps at SS
# take faster cells. A swap keeps the footprint, pins and wires, so the extraction stays valid.
global_route -start_incremental
repair_timing -setup -setup_margin 14 -repair_tns 100 -sequence "vt_swap" -skip_last_gasp -skip_pin_swap \
    -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal
global_route -end_incremental

# Check that no cell moved, changed size or changed its pins
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "margin: new cell $name"
    }
    if {[dict get $before $name] ne [cell_shape $inst]} {
        error "margin: $name changed its place, size or pins"
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr swapped
    }
}
if {[llength [$block getInsts]] != [dict size $before]} {
    error "margin: cells were removed"
}

# Report setup and hold before and after
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "margin: %d cells swapped, setup %.2f to %.2f ps at SS, hold %.2f to %.2f ps" $swapped \
    $setup_before $setup_after $hold_before $hold_after]
if {$setup_after < $setup_before || $hold_after < 1.0} {
    error "margin: setup fell or hold is under 1 ps"
}
save_stage 5_3_margin
puts "report: 5_3_margin swapped_cells $swapped"
