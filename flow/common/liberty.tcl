# ASAP7 timing views at one corner

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
if {![info exists flow_corner]} {
    set flow_corner SS
}

# Read the three threshold voltages
# Flops and clock cells are LVT, and logic may take any of the three.
foreach vt {LVT RVT SLVT} {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${flow_corner}_nldm_$release
    }
}
