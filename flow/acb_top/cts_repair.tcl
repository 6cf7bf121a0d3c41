# Top scan reorder and timing repair after the clock tree

source flow/acb_top/setup.tcl
source flow/acb_top/clocks.tcl
set ::clock_tree_built 1
open_stage 4_1_cts
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -resistance 0.0075 -capacitance 0.185
estimate_parasitics -placement

set block [ord::get_db_block]
set core_registers [core_registers $block]
set link_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "acb_link"} {
        lappend link_pins [list 0 0 [$inst findITerm clk_core]]
    }
}
set internal [partition_insertion $::env(TOP_LINK_LIB_SLOW)]

# Reorder the scan chains by clock leaf
# Neighbouring flops of a chain then share a leaf, so the shift paths see little skew and need few hold buffers.
source flow/acb_top/scan_reorder.tcl

# Remove buffers left without a load
# Stitching or reordering a chain can take every load off a placement buffer that fed scan inputs, and its output
# net is then never routed or extracted (place8668 in run top-14).
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set loaded 1
            }
        }
        if {$loaded} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                odb::dbNet_destroy $net
            }
        }
        puts "top: removed [$inst getName], a buffer without a load"
        odb::dbInst_destroy $inst
        incr removed
        set found 1
    }
}
puts "top: $removed buffers without a load removed"
estimate_parasitics -placement

# Repair slew and capacitance on the split clock gates' enables
# A gate's copies share its ENA and SE nets, which then reach across slices: in a trial of the split, link 0's lane
# gate enable came to 889 ps of slew behind an INVx1.
repair_design

# Repair setup, then hold at both corners
# About 2,500 scan inputs and every SRAM input are short of hold, by up to 50 ps. A BUFx2 gives about 10 ps at FF,
# and with buffers alone one run took 20,000 of them, so the kit's delay cells are freed for hold repair only. The
# buffer cap is raised above its default of a fifth of the cells (RSZ-0060), and the SDC's hold uncertainty is the
# only hold margin. HB4xp67 stays out: at SS it takes 110 to 170 ps, and a string of them that hold repair put on an
# SRAM's write data at FF missed setup by 80 ps once the wires were routed. Hold repair also keeps 40 ps of setup
# slack as a margin for the routed wires.
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R \
    HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R}]
repair_timing -hold -setup_margin 40 -hold_margin 0 -max_buffer_percent 60
set_dont_use [get_lib_cells {HB*xp67_ASAP7*}]

# Legalize the repair buffers and connect their supplies
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tree 4_2_cts_repair $core_registers $link_pins $internal
report_slack 4_2_cts_repair
save_stage 4_2_cts_repair
