# Top final database

source flow/acb_top/setup.tcl
source flow/acb_top/clocks.tcl
set ::clock_tree_built 1
open_stage 5_4_fill

# Save the layout before extraction
# extract_parasitics drops the router's patches, so the database and the DEF are written first.
global_connect
save_stage 6_final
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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
}

# Report the routed top
report_slack 6_final
set block [ord::get_db_block]
set link_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "acb_link"} {
        lappend link_pins [list 0 0 [$inst findITerm clk_core]]
    }
}
report_tree 6_final [core_registers $block] $link_pins [partition_insertion $::env(TOP_LINK_LIB_SLOW)]
