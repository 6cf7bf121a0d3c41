# Top routed ECO by threshold voltage alone

# Read the last round's routed database and its extraction at both corners
source flow/acb_top/setup.tcl
source flow/acb_top/clocks.tcl
set ::clock_tree_built 1
open_stage 5_2_route
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_2_route.spef
}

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

# Swap threshold voltages on the failing setup paths
# A swap keeps the cell's footprint and pins, so every routed wire stays as it is and the extraction stays valid.
# Every other move is left out, because it would move or add cells and need a new route, which moves every wire.
# The resizer's swap reports each changed net to the global router, which must be in its incremental mode.
global_route -start_incremental
repair_timing -setup -setup_margin 3 -repair_tns 100 -sequence "vt_swap" -skip_last_gasp -skip_pin_swap \
    -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal
global_route -end_incremental

# Check that no cell moved, changed size or changed its pins
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "vt eco: new cell $name"
    }
    if {[dict get $before $name] ne [cell_shape $inst]} {
        error "vt eco: $name changed its place, size or pins"
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr swapped
    }
}
if {[llength [$block getInsts]] != [dict size $before]} {
    error "vt eco: cells were removed"
}
save_stage 5_3_hold
puts "report: 5_3_vt swapped_cells $swapped"
