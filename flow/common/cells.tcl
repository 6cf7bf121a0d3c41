# Cell and wire settings after linking

# Keep cells out of repair
# The fractional-drive cells crowd the pins, and DFFHQx4 has no scan twin.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}]

# Estimate wires with the kit's layer figures
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
