# ASAP7 timing views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

# Read the three threshold voltages at one corner
# Flops and clock cells are LVT, and logic may take any of the three.
proc read_corner_liberty {corner {scene ""}} {
    global platform_dir
    set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach vt {LVT RVT SLVT} {
        foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty {*}$where $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release
        }
    }
}

# Load the stage's corners
# From the clock tree on, flow_corners names the slow and the fast corner, so that repair sees setup and hold
# together. Earlier stages and the views load the single flow_corner.
if {[info exists flow_corners]} {
    define_corners {*}$flow_corners
    foreach corner $flow_corners {
        read_corner_liberty $corner $corner
    }
} else {
    if {![info exists flow_corner]} {
        set flow_corner SS
    }
    read_corner_liberty $flow_corner
}
