# Link partition views for the top

# Read the placed database at one corner
source flow/acb_link/settings.tcl
set flow_corner $::env(LINK_VIEW_CORNER)
source flow/common/liberty.tcl
read_db $build/3_4_detail_place.odb
source flow/common/cells.tcl

# Read the constraints without port drivers
# write_timing_model would count a driver into every arc, so the views leave it to the top.
set link_port_drivers 0
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Write the timing model of this corner
# Each corner has an openroad run of its own, because with several corners loaded every view gets the slow
# corner's clock-to-output.
file mkdir $build/views
set view ${design}_[string tolower $flow_corner]
write_timing_model -library_name $view -cell_name $design $build/views/$view.lib

# Write the abstract once, with every used layer blocked over the whole partition
if {$flow_corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
puts "views: wrote the $flow_corner view of $design"
