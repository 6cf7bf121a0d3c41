# Link partition flow settings

set build [expr {[info exists ::env(LINK_BUILD)] ? $::env(LINK_BUILD) : "build/acb_link"}]
set design acb_link
set sdc_file constraints/acb_link.sdc

# Floorplan
# The width is the top's 64 um partition pitch less its 8 um channel. Synthesis at EB_DEPTH 24 holds 10,335 cells
# of 1,661.5 um2 once its buffers are removed, which fill 57.8% of a 54.918 by 52.38 um core (194 rows).
set die_width 56.0
set die_height 54.54
set core_margin {1.08 1.08 0.54 0.54}
set target_utilization 58.0
set utilization_tolerance 3.0

# Pins
# rx pins face the PHY on the north edge, and every core-side pin faces the top's logic on the south edge.
set pin_layer M5
set pin_size {0.024 0.192}
set north_pins {rx_clk rx_rst_n rx_data* rx_ctrl*}
set north_clock rx_clk
set south_clock clk_core
set clock_pin_tolerance 0.5

# Routing
set signal_layers M2-M5
set clock_layers M4-M5
set top_routing_layer M5

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
# M5 straps are the partition's supply pins, which the top's M6 straps join from above.
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.0

# Placement
# Repair leaves 20 ps of setup margin, which legalization and the clock tree may take.
set place_density 0.75
set setup_margin 20

# Scan
# Chains stay inside one clock domain, so they need no lockup latches. Each entry is chain, clock, input, output.
set scan_chains {
    0 rx_clk scan_in[0] scan_out[0]
    1 rx_clk scan_in[1] scan_out[1]
    2 clk_core scan_in[2] scan_out[2]
    3 clk_core scan_in[3] scan_out[3]
}
set scan_enable scan_en
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_vt L
set sync_first_stage *sync_stage1*
set scan_band 5.4

# Clock trees
# Both trees use the LVT BUFx12, with non-default rules on the root nets. Clusters of at most 12 sinks within 20 um
# keep the free rx_clk registers within 60 ps of the gated buffer entries, where the default clusters spread them
# over 82 ps. The budgets are the specification's insertion and skew at the slow corner, in ps. clk_core has no
# budget inside the partition, so its flat limits are printed.
set repair_corners {SS FF}
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_ndr root_only
set clock_cluster_size 12
set clock_cluster_diameter 20
set clock_budgets {
    clk_core {595 100}
    rx_clk   {350 80}
}

# Repair after the tree
# Hold repair leaves 8 ps over the 8 ps hold uncertainty, because hold inside a partition reads a few ps worse in
# the top's flat timing than alone. Most scan links sit 0 to 20 ps above the uncertainty at FF, so each extra ps of
# margin costs about a hundred buffers.
set hold_margin 8

# Routing and fill
# The global router keeps a quarter of every layer's tracks free for the detailed router. Each threshold voltage
# has its own implant, so the fill next to a cell must be of its voltage, and all three sets are given.
set routing_adjustment 0.25
set route_iterations 64
set fill_cells {}
foreach vt {L R SL} {
    foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
}
