# Hand-off cells of one corner

# Read the kit's cells at flow_corner, the sequential ones from their copies in HANDOFF_SEQ_DIR
# The kit's ICG cells put a when condition on their clock arc, and OpenSTA passes no rising edge through a gate whose
# SE is held at 1. That would leave every register behind a clock gate untimed in shift mode, so the copies drop the
# condition, as sign-off's own copies do.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${flow_corner}_nldm_$release
    }
    read_liberty $::env(HANDOFF_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${flow_corner}_nldm_220123.lib
}
