# Bonder top constraints

# Units are ps and fF, as in the ASAP7 Liberty files. The flow reads this file with functional periods and the
# scan controls free, so that shift paths get their hold repair too. The mode files set the periods and the case
# analysis for sign-off and then source this file.
if {![info exists top_core_period]} {
    set top_core_period 1000
}
if {![info exists top_rx_period]} {
    set top_rx_period 2712
}
if {![info exists top_cfg_period]} {
    set top_cfg_period 10000
}

# Core clock
create_clock -name clk_core -period $top_core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Link clocks, one per SerDes
foreach link {0 1 2 3 4 5 6 7} {
    create_clock -name rx_clk$link -period $top_rx_period [get_ports rx_clk$link]
}
set_clock_uncertainty -setup 80 [get_clocks rx_clk*]
set_clock_uncertainty -hold 8 [get_clocks rx_clk*]

# Register clock
create_clock -name cfg_clk -period $top_cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM has only a typical view, so its own delays get 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port drivers and loads
# The top's own views are written without the drivers, which write_timing_model would count into every arc.
if {![info exists top_port_drivers] || $top_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl

# Link inputs, from the adjacent PHYs
# Each word passes a port buffer to its partition, whose input registers sit under the north pins.
foreach link {0 1 2 3 4 5 6 7} {
    set rx_outside [at_mean_arrival rx_clk$link]
    set rx_inputs [get_ports "rx_data${link}\[*\] rx_ctrl${link}\[*\]"]
    set_input_delay {*}$rx_outside -max 950 $rx_inputs
    set_input_delay {*}$rx_outside -min 0 $rx_inputs
}

# Pool bus
# The delays count from the mean arrival of clk_core at the top's registers. The pool fabric's own clock tree has
# the same insertion delay, so an ideal clk_core at the pins would take that delay out of the 1000 ps again.
set core_outside [at_mean_arrival clk_core]
set pool_outputs [get_ports {pool_data[*] pool_valid pool_mask[*] pool_hyperframe pool_ready}]
set_output_delay {*}$core_outside -max 450 $pool_outputs
set_output_delay {*}$core_outside -min 0 $pool_outputs
set_input_delay {*}$core_outside -max 500 [get_ports pool_credit]
set_input_delay {*}$core_outside -min 0 [get_ports pool_credit]

# Register port
set cfg_outside [at_mean_arrival cfg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 4000 $reg_inputs
set_input_delay {*}$cfg_outside -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_error reg_rdata[*]}]
set_output_delay {*}$cfg_outside -max 4000 $reg_outputs
set_output_delay {*}$cfg_outside -min 0 $reg_outputs

# Test controls
# scan_en and test_mode are static, and the case analysis of each mode holds them. The tester sets them long before
# any capture edge.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 0 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

# Scan chains
# Chains 4k to 4k+3 pass straight to link k, where 4k and 4k+1 shift in rx_clk and 4k+2 and 4k+3 in clk_core.
# Chains 32 to 35 shift in clk_core and chain 36 in cfg_clk. The east pins are up to 500 um from link 0, so the
# tester keeps only 20% of the chain clock's period.
set scan_clocks {}
foreach link {0 1 2 3 4 5 6 7} {
    lappend scan_clocks rx_clk$link rx_clk$link clk_core clk_core
}
lappend scan_clocks clk_core clk_core clk_core clk_core cfg_clk
set chain 0
foreach clock $scan_clocks {
    set scan_outside [at_mean_arrival $clock]
    set scan_budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$scan_outside -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$scan_outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$scan_outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$scan_outside -min 0 [get_ports "scan_out\[$chain\]"]
    incr chain
}

# Crossings between cfg_clk and clk_core
# The two clocks are asynchronous. The request and done flags cross through synchronizers, and the address, write
# data and read data are held by the handshake for at least two cycles of the capturing clock. Each crossing keeps
# a bound of one clk_core period from its source register, which is shorter than the synchronizer latency.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks cfg_clk]
# Asynchronous clocks have no hold relation, and the 1000 ps bounds above stay.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks cfg_clk]

# Asynchronous resets
# Every reset asserts asynchronously and is released through a synchronizer at its destination, in the top or in a
# partition. The paths from the pins are bounded like a crossing, by one clk_core period, and have no hold check.
set reset_inputs [get_ports {rst_core_n cfg_rst_n rx_rst_n*}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# The reset pins are asynchronous and have no hold relation, and the bound above stays.
set_false_path -hold -from $reset_inputs

# Partition read-data select
set csr_select_registers [get_cells {u_regs_core.csr_target*}]
set csr_capture_registers [get_cells {u_regs_core.access_rdata*}]
# The register block's core half sets csr_target on the edge that ends its DECODE state, and access_rdata takes the
# partitions' read data through that select only on the edge that ends CSR_READ, after EXECUTE and CSR_ACT. The
# select's paths into access_rdata therefore have three cycles, of which setup is given two. The assertion in
# acb_regs_core that csr_target never changes on the edge into CSR_READ holds the two cycles in every bench run. The
# partitions' read data itself changes on the edge into CSR_READ and keeps its one cycle.
set_multicycle_path 2 -setup -from $csr_select_registers -to $csr_capture_registers
# The hold check of the two-cycle select paths above stays on the launch edge.
set_multicycle_path 1 -hold -from $csr_select_registers -to $csr_capture_registers
