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

# Estimate the clock wires as the level's tree stage did
# The partition's tree was built on M5's figure, and the top's on double-width M6 (INPUTS_CLOCK_RC, ohm and fF a
# micron in the kit's units).
source $platform_dir/setRC.tcl
if {[info exists ::env(INPUTS_CLOCK_RC)] && $::env(INPUTS_CLOCK_RC) ne ""} {
    lassign $::env(INPUTS_CLOCK_RC) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
} else {
    set_wire_rc -clock -layer M5
}
estimate_parasitics -placement -spef_file $::env(INPUTS_OUT).spef
puts "flat_clock_inputs: wrote $::env(INPUTS_OUT).v and .spef"
