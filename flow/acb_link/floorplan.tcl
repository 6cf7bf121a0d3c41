# Link partition floorplan

# Read the netlist
source flow/acb_link/settings.tcl
source flow/common/lef.tcl
source flow/common/liberty.tcl
source flow/common/report.tcl
read_verilog $build/1_synth.v
link_design $design
source flow/common/cells.tcl
read_sdc $sdc_file

# Drop the synthesis buffers
# Repair after placement buffers the nets again with real wire lengths.
remove_buffers

# Size the die and the rows
lassign $core_margin bottom top left right
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $left $bottom [expr {$die_width - $right}] [expr {$die_height - $top}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place pins outward from the clock at the middle of an edge
# Positions stay on the M5 track grid (offset 0.012 um, pitch 0.048 um).
proc place_edge {west clock east y pitch} {
    global die_width pin_layer pin_size
    set middle [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}]
    place_pin -pin_name $clock -layer $pin_layer -location [list $middle $y] -pin_size $pin_size \
        -force_to_die_boundary
    set x $middle
    foreach name [lreverse $west] {
        set x [expr {$x - $pitch}]
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size \
            -force_to_die_boundary
    }
    set x $middle
    foreach name $east {
        set x [expr {$x + $pitch}]
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size \
            -force_to_die_boundary
    }
}

# List the bits of a bus
proc bits {bus width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# Place the rx pins on the north edge
# Each byte lane is followed by its control flag, in bit order from west to east.
set rx_west {}
set rx_east {}
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_pins {}
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
        lappend lane_pins "rx_data\[$bit\]"
    }
    lappend lane_pins "rx_ctrl\[$lane\]"
    if {$lane < 4} {
        lappend rx_west {*}$lane_pins
    } else {
        lappend rx_east {*}$lane_pins
    }
}
lappend rx_west rx_rst_n
place_edge $rx_west rx_clk $rx_east [expr {$die_height - [lindex $pin_size 1] / 2}] 0.672

# Place the core pins on the south edge
# The csr bus faces the top's register block to the west, the link words face the write packer and the
# alignment manager, and the test pins go last, toward the top's east test ports.
set core_west [concat csr_select csr_write [bits csr_addr 8] [bits csr_wdata 32] [bits csr_rdata 32] \
                   rst_core_n [bits frame_count 24]]
set core_east [concat link_valid link_hyperframe [bits link_count 2] [bits link_state 2] [bits link_time 24] \
                   [bits link_data 64] test_mode scan_en [bits scan_in 4] [bits scan_out 4]]
place_edge $core_west clk_core $core_east [expr {[lindex $pin_size 1] / 2}] 0.24

# Check that every pin has a place
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: pins without a place: $unplaced"
}

# Report and save the stage
report_stage 2_1_floorplan 0
write_db $build/2_1_floorplan.odb
