# Detoured clk_core branch for the flat clock check

# Read a partition database with its clock tree from CASE_DB and write a copy to CASE_OUT in which the clock of
# one core register runs through 48 more buffers
set flow_corner SS
source flow/common/liberty.tcl
read_db $::env(CASE_DB)
source flow/common/cells.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Take the link_valid register's clock pin
set register [get_cells u_core_half.link_valid*]
if {[llength $register] != 1} {
    error "case: [llength $register] link_valid registers"
}
set load [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
lassign [[sta::sta_to_db_inst $register] getLocation] x y

# Take any fill out, so that the new buffers find room
remove_fillers

# Put the buffers between the tree and the pin, each new one next to the pin
for {set count 0} {$count < 48} {incr count} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $load \
        -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
        -buffer_name flat_detour_$count -net_name flat_detour_net_$count
}
puts "case: inserted $count buffers before [get_full_name $load]"

# Legalize and save the copy
detailed_placement
global_connect
write_db $::env(CASE_OUT)
