# Top ECO gate: hold at FF alone

# Read the fast corner alone
# Sign-off times one corner a session, and this check does the same.
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $liberty_dir/fakeram_256x128.lib
read_liberty $::env(TOP_LINK_LIB_FAST)
read_db $::env(ECO_CHECK_DB)
source flow/acb_top/clocks.tcl
set ::clock_tree_built 1
read_sdc flow/acb_top/acb_top_flow.sdc
read_spef $::env(ECO_CHECK_SPEF)

# Check hold and list each endpoint under its margin
# A path from an input port counts from the clock arrival at the register nearest the mean, and sign-off picks that
# register on its own extraction: in run top-11 its reference came 4.5 ps earlier than this check's, and
# scan_in[30] to u_link7/scan_in[2] read -2.6 ps of hold there against +1.9 ps here. Port paths therefore keep 5 ps
# more margin.
set hold_margin 1.0
set port_margin 6.0
set listed 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack \
        -slack_max $port_margin] {
    set start [get_full_name [get_property $path startpoint]]
    set margin [expr {[string first / $start] < 0 && [llength [get_ports -quiet $start]] ? $port_margin : $hold_margin}]
    set slack [get_property $path slack]
    if {$slack < $margin} {
        puts [format "eco_check: hold_endpoint %s %.2f" [get_full_name [get_property $path endpoint]] [expr {$slack - $margin}]]
        incr listed
    }
}
set worst [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0] slack]
if {$listed} {
    puts [format "eco_check: MISS hold_alone   worst %.2f ps at FF alone, %d endpoints under their margin (%.1f ps, %.1f ps from a port)" \
        $worst $listed $hold_margin $port_margin]
    exit 1
}
puts [format "eco_check: pass hold_alone   worst %.2f ps at FF alone, margins %.1f ps and %.1f ps from a port" $worst \
    $hold_margin $port_margin]
