# Bonder top, functional mode

# Hold the test controls in mission mode
# Functional mode has scan_en and test_mode low, so the scan shift paths and the reset bypass are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set top_core_period 1000
set top_rx_period 2712
set top_cfg_period 10000
source [file join [file dirname [info script]] acb_top.sdc]
