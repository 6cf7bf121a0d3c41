# Top floorplan

source flow/acb_top/setup.tcl

# Read the technology, the cells, the SRAM and the partition
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TOP_LINK_LEF)

# Read the netlist
read_verilog $build/1_synth.v
link_design acb_top
read_sdc flow/acb_top/acb_top_flow.sdc
source $platform/setRC.tcl

# Take the outlines of the partition and the SRAM
set db [ord::get_db]
set units [[$db getTech] getDbUnitsPerMicron]
set partition [$db findMaster acb_link]
set sram [$db findMaster fakeram_256x128]
set partition_width [expr {[$partition getWidth] / double($units)}]
set partition_height [expr {[$partition getHeight] / double($units)}]
set sram_height [expr {[$sram getHeight] / double($units)}]
puts [format "top: partition %.2f x %.2f um, SRAM height %.2f um" $partition_width $partition_height $sram_height]

# Size the core in bands
# The north row holds the eight partitions with a channel between neighbours and one at each end. The middle band
# holds the SRAMs with their halo above and below, and the south band the pool output registers. The core height
# is rounded up to whole rows, and the extra goes to the south band.
# The south band is 30 um tall and not 12, because the read buses from the outer SRAMs reach the centre under the
# SRAMs of links 3 and 4. Over an SRAM only M6 runs east to west, and with a 12 um band the first global route
# overflowed M4 and M6 at link 3's SRAM.
set row_height 0.27
set site_width 0.054
set channel 8.0
set halo 2.0
set south_band 30.0
set middle_band [expr {$sram_height + 2 * $halo}]
set core_width [expr {8 * $partition_width + 9 * $channel}]
set core_height [expr {$south_band + $middle_band + $partition_height}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]

# Leave a margin of four rows for the pins
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "top: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
