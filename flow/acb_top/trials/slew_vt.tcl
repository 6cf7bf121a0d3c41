# Trial: a routed result's slew misses with their drivers in SLVT
# Reads a routed ECO result and its extraction, lists the pins over their slew limit, gives each named driver its SLVT
# twin, which keeps its footprint and wires, and lists them again. It writes nothing; its figures go to standard
# output, for runs/.

source flow/acb_top/setup.tcl
source flow/acb_top/clocks.tcl
set ::clock_tree_built 1
read_db $::env(TRIAL_DB)
read_sdc flow/acb_top/acb_top_flow.sdc
source $platform/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TRIAL_SPEF)
}

# List the misses before and after the swap
puts "trial: pins over their slew limit as routed"
report_check_types -max_slew -violators
foreach name $::env(TRIAL_DRIVERS) {
    set master [get_property [get_cells $name] ref_name]
    set twin [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]
    if {$twin eq $master} {
        error "trial: $name ($master) has no faster threshold voltage"
    }
    replace_cell $name $twin
    puts "trial: $name from $master to $twin"
}
puts "trial: pins over their slew limit with the drivers in SLVT"
report_check_types -max_slew -violators
