# Link partition, functional mode

# Hold the scan controls in mission mode
# Functional mode has scan_en and test_mode low, so the scan paths and the reset bypass are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set link_core_period 1000
set link_rx_period 2712
source [file join [file dirname [info script]] acb_link.sdc]
