# Link partition final database

# Read the database with its clock cells at LVT, at the slow and fast corners
source flow/acb_link/settings.tcl
set flow_corners $repair_corners
source flow/common/liberty.tcl
source flow/common/report.tcl
read_db $build/5_6_clock_vt.odb
source flow/common/cells.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

# Save the layout before extraction, and the netlist without fill, decap and taps
# extract_parasitics drops the router's patches, so the database and the DEF are written first.
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v
write_sdc -no_timestamp $build/6_final.sdc

# Extract the routed wires
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $flow_corners {
    read_spef -corner $corner $build/6_final.spef
}

# Report the stage
report_stage 6_final 1 ""
report_clock_trees 6_final $clock_budgets
report_worst_paths 6_final
