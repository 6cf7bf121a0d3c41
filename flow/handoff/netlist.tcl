# Hand-off netlist with supply pins

read_db $::env(HANDOFF_DB)

# Leave out fill, decap and taps, as the final netlist without supply pins does
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "netlist: wrote $::env(HANDOFF_NETLIST)"
