# Link partition constraints

# Periods
# Units are ps and fF. The flow reads this file alone, at the func periods with the scan controls free, so that
# shift paths get hold repair too. The mode files set their own periods and case analysis, then source this file.
if {![info exists link_core_period]} {
    set link_core_period 1000
}
if {![info exists link_rx_period]} {
    set link_rx_period 2712
}

# Clocks
create_clock -name clk_core -period $link_core_period [get_ports clk_core]
create_clock -name rx_clk -period $link_rx_period [get_ports rx_clk]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 80 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk_core rx_clk}]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Port drivers and loads
# The partition's views are written without the driver, because write_timing_model would count it into every arc.
if {![info exists link_port_drivers] || $link_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the partition's registers
source /opt/signoff/sdc.tcl

# rx interface, from the adjacent PHY
set rx_outside [at_mean_arrival rx_clk]
set rx_inputs [get_ports {rx_data[*] rx_ctrl[*]}]
set_input_delay {*}$rx_outside -max 950 $rx_inputs
set_input_delay {*}$rx_outside -min 0 $rx_inputs

# Core interface to the top
# The top's write packer and csr bus registers face these pins from up to 450 um away (link 7 to the register
# block on the west edge), so 40% of the period is left outside. Every core pin is registered inside.
set core_outside [at_mean_arrival clk_core]
set core_budget [expr {0.4 * $link_core_period}]
set core_inputs [get_ports {frame_count[*] csr_select csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {link_data[*] link_valid link_hyperframe link_count[*] link_state[*] link_time[*] csr_rdata[*]}]
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Test controls
# scan_en and test_mode come from the top's east test pins and are static in both modes. They fan out into both
# domains, and their paths into rx_clk registers fall under the 600 ps crossing bound below, so only 10% of the
# period is left outside.
set test_budget [expr {0.1 * $link_core_period}]
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

# Scan chains 0 and 1 shift in rx_clk, chains 2 and 3 in clk_core
set rx_scan_budget [expr {0.4 * $link_rx_period}]
set_input_delay {*}$rx_outside -max $rx_scan_budget [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$rx_outside -max $rx_scan_budget [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$core_outside -max $core_budget [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max $core_budget [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[2] scan_out[3]}]

# Crossings between rx_clk and clk_core
# The two clocks are asynchronous. Every crossing (Gray pointer bits, the enable handshake, the reset copies, the
# shadow table and the buffer words read under the synchronized pointer) keeps a 600 ps bound from its source
# register, which is the specification's Gray pointer limit, and has no hold check.
set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk]
# Asynchronous clocks have no hold relation, and the 600 ps bounds above stay.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]

# Asynchronous resets
# Both resets assert asynchronously and are released through their own synchronizers. A zero input delay against
# the domain's own clock keeps every input clocked, and the bound below replaces the clock's setup relation.
set_input_delay 0 -clock rx_clk [get_ports rx_rst_n]
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set reset_inputs [get_ports {rx_rst_n rst_core_n}]
# The paths from the reset pins to the synchronizers and the reset copies are bounded like a crossing.
set_max_delay 600 -ignore_clock_latency -from $reset_inputs
# The reset pins are asynchronous and have no hold relation, and the bound above stays.
set_false_path -hold -from $reset_inputs
