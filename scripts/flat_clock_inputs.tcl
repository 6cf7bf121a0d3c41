# Early inputs for the flat clock check

# Write the netlist of INPUTS_DB to INPUTS_OUT.v and its placement estimate of the wires to INPUTS_OUT.spef
# Before a level is routed this stands in for its extracted SPEF, so the figures are estimates.
foreach name {INPUTS_DB INPUTS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat_clock_inputs: $name is not given"
        exit 1
    }
}
set flow_corner SS
source flow/common/liberty.tcl
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
puts "flat_clock_inputs: reading $::env(INPUTS_DB)"
read_db $::env(INPUTS_DB)

# Leave out the cells without signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
file mkdir [file dirname $::env(INPUTS_OUT)]
write_verilog -remove_cells $physical $::env(INPUTS_OUT).v

# Estimate the wires with the clock trunks on M5, as the trees were built
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(INPUTS_OUT).spef
puts "flat_clock_inputs: wrote $::env(INPUTS_OUT).v and .spef"
