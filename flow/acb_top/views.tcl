# Top views

# Read the cells of one corner
# Each corner has an openroad run of its own, because with several corners loaded every view gets the slow
# corner's clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set liberty_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
set corner $::env(TOP_VIEW_CORNER)
set link_liberty [dict get {SS TOP_LINK_LIB_SLOW TT TOP_LINK_LIB_TYPICAL FF TOP_LINK_LIB_FAST} $corner]
foreach vt {LVT RVT SLVT} {
    read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $liberty_dir/fakeram_256x128.lib
read_liberty $::env($link_liberty)
read_db $build/6_final.odb
source $platform/setRC.tcl

# Read the constraints without port drivers
# write_timing_model would count a driver into every arc, so the views leave it to the chip.
set top_port_drivers 0
set ::clock_tree_built 1
read_sdc constraints/acb_top_func.sdc

# Write the abstract once, with every used layer blocked over the whole top
# It is written ahead of extraction, which drops the router's patches from the database.
file mkdir $build/views
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/acb_top.lef
}

# Extract the routed wires for this corner
set view acb_top_[string tolower $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/$view.spef
read_spef $build/views/$view.spef

# Write the timing model of this corner
write_timing_model -library_name $view -cell_name acb_top $build/views/$view.lib
puts "views: wrote the $corner view of acb_top"
