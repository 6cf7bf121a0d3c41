# Link partition power grid

# Read the tap database
source flow/acb_link/settings.tcl
source flow/common/liberty.tcl
source flow/common/report.tcl
read_db $build/2_2_tap.odb
source flow/common/cells.tcl
read_sdc $sdc_file

# Connect every cell's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5
# The straps end at the core edge, clear of the signal pins on the north and south edges, and become the
# partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# Check both supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Report and save the stage
report_stage 2_3_pdn 0
write_db $build/2_3_pdn.odb
