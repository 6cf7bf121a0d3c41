# Top repair after placement

source flow/acb_top/setup.tcl
open_stage 3_2_scan_stitch
estimate_parasitics -placement

# Put a buffer at every port
# Most link inputs meet only their partition's pin, and a port must drive a buffer of the top before any logic.
buffer_ports -inputs -outputs

# Repair slew, capacitance, fanout and long wires
# The aim is 10% under the kit's limits, because the routed wires of a long net come out slower than the estimate:
# in run top-14 a 16-load net across SRAM 3 came out at up to 338.3 ps once routed.
repair_design -slew_margin 10 -cap_margin 10

# Repair setup
# Hold waits for the clock tree, where the partitions' and the SRAMs' latencies are known.
repair_timing -setup -repair_tns 100

report_design_area
save_stage 3_3_repair
