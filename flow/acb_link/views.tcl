# Link partition views for the top

# Read the final database at one corner
# CI writes early views from the placed database, into a folder of their own.
source flow/acb_link/settings.tcl
set flow_corner $::env(LINK_VIEW_CORNER)
set view_stage [expr {[info exists ::env(LINK_VIEW_STAGE)] ? $::env(LINK_VIEW_STAGE) : "6_final"}]
set view_dir [expr {$view_stage eq "6_final" ? "$build/views" : "$build/views_$view_stage"}]
source flow/common/liberty.tcl
read_db $build/$view_stage.odb
source flow/common/cells.tcl

# Read the constraints without port drivers
# write_timing_model would count a driver into every arc, so the views leave it to the top.
set link_port_drivers 0
set ::clock_tree_built 1
read_sdc $sdc_file

# Write the abstract once, with every used layer blocked over the whole partition
# It is written ahead of extraction, which drops the router's patches from the database.
file mkdir $view_dir
if {$flow_corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# Extract the routed wires for this corner
# A placed database has no wires yet, so its early views take the placement estimate.
set view ${design}_[string tolower $flow_corner]
if {$view_stage eq "6_final"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/$view.spef
    read_spef $view_dir/$view.spef
} else {
    estimate_parasitics -placement
}

# Write the timing model of this corner
# Each corner has an openroad run of its own, because with several corners loaded every view gets the slow
# corner's clock-to-output.
write_timing_model -library_name $view -cell_name $design $view_dir/$view.lib
puts "views: wrote the $flow_corner view of $design"
