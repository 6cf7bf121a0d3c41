# Link partition scan flops

# Read the power grid database
source flow/acb_link/settings.tcl
source flow/common/liberty.tcl
source flow/common/report.tcl
source flow/common/scan.tcl
read_db $build/2_3_pdn.odb
source flow/common/cells.tcl

# Swap the flops and connect their supplies
scan_swap $scan_flops $scan_vt $scan_enable
global_connect

# Move the clock gates to LVT
# The clock gate wrapper names the RVT cell, and every flop and clock cell of the partition is LVT.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regsub {^(ICGx[0-9]+)_ASAP7_75t_(R|SL)$} [[$inst getMaster] getName] {\1_ASAP7_75t_L} lvt]} {
        $inst swapMaster [[ord::get_db] findMaster $lvt]
        incr gates
    }
}
puts "scan: moved $gates clock gates to LVT"

# Read the constraints on the new netlist
read_sdc $sdc_file

# Report and save the stage
report_stage 2_4_scan_swap 0
write_db $build/2_4_scan_swap.odb
