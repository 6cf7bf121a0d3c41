# Bad constraints for the CI stage check

source [file join [file dirname [info script]] .. .. constraints acb_link.sdc]

# Name a port that does not exist
set_load 10 [get_ports link_dta*]

# Bound a path that does not exist
# csr_select only reaches clk_core registers, and scan_out[0] is driven from an rx_clk chain.
set_max_delay 100 -from [get_ports csr_select] -to [get_ports {scan_out[0]}]
