# Detoured Gray pointer bit for the Gray pointer check

# Read a good routed database from CASE_DB and write a broken copy with its parasitics to CASE_OUT.odb and .spef
source flow/acb_link/settings.tcl
source flow/common/liberty.tcl
read_db $::env(CASE_DB)
source flow/common/cells.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the first synchronizer stage of write pointer bit 2
set sink ""
foreach cell [get_cells u_elastic_buffer.u_write_gray_sync.*] {
    if {[regexp {sync_stage1\[2\]} [get_full_name $cell]]} {
        set sink $cell
    }
}
if {$sink eq ""} {
    error "case: no first synchronizer stage of write_gray bit 2"
}
set load [get_pins -of_objects $sink -filter "lib_pin_name == D"]
set bit_net [[[sta::sta_to_db_inst $sink] findITerm D] getNet]

# Take the fill out, so that the new buffers find room, with the router following every edit
# Every other cell is locked, so that its wires stay where they are.
global_route -start_incremental
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Send the bit three times round the core's corners through twelve buffers
# Each insert_buffer puts the new buffer between the chain so far and the D pin, so the chain runs in this order.
set inset 2.0
set west [expr {[$core xMin] / double($micron) + $inset}]
set east [expr {[$core xMax] / double($micron) - $inset}]
set south [expr {[$core yMin] / double($micron) + $inset}]
set north [expr {[$core yMax] / double($micron) - $inset}]
set corners [list [list $east $north] [list $west $north] [list $west $south] [list $east $south]]
set count 0
foreach place [concat $corners $corners $corners] {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $load -location $place \
        -buffer_name gray_detour_$count -net_name gray_detour_net_$count
    incr count
}
puts "case: inserted $count buffers before [get_full_name $load]"

# Legalize, fill and route the new nets, and the bit's own net, whose wire still runs to the D pin
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[$bit_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$bit_net getWire]
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -droute_end_iter $route_iterations -verbose 0

# Save the copy, then extract it
write_db $::env(CASE_OUT).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(CASE_OUT).spef
puts "case: wrote $::env(CASE_OUT).odb and .spef with write_gray bit 2 detoured"
