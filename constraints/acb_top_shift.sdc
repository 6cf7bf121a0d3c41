# Bonder top, scan shift mode

# Hold the test controls in shift
# Scan shift runs with scan_en and test_mode high, so only the chains and the clock gates' test enables are timed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set top_core_period 10000
set top_rx_period 10000
set top_cfg_period 10000
source [file join [file dirname [info script]] acb_top.sdc]
