# Top power grid

source flow/acb_top/setup.tcl
open_stage 2_3_pins

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
# Rails on M1 and M2 follow the rows, M5 straps join them to the M6 and M7 straps above. M7 carries the block
# pins that the chip grid feeds. M5 straps stand 2.16 um apart, because at 5.4 um the 4 um channels between macro
# halos got no strap pair and pdngen stopped (PDN-0179).
define_pdn_grid -name top -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, and the deck wants 45 nm between cuts.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# Partitions
# Their own grid ends in M5 straps, which the top's M6 straps cross.
define_pdn_grid -name partitions -macro -cells acb_link -halo {2 2 2 2}
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMs
# The SRAM's supply pins are horizontal M4 stripes and M6 runs the same way, so M5 straps over each SRAM join the
# two. The straps stay inside the SRAM, 2 um from its pin edge. The pin channel has no rows, so the core grid
# puts no rails or vias there.
define_pdn_grid -name srams -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_4_pdn
