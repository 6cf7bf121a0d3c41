# Top flow setup

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set liberty_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# Read the slow and fast corners
# The cells come in three threshold voltages. The SRAM has only its typical view, which serves both corners and
# gets the larger derate in the SDC.
define_corners slow fast
foreach corner {slow fast} pvt {SS FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    }
    read_liberty -corner $corner $liberty_dir/fakeram_256x128.lib
}
read_liberty -corner slow $::env(TOP_LINK_LIB_SLOW)
read_liberty -corner fast $::env(TOP_LINK_LIB_FAST)

# Stage databases
proc open_stage {stage} {
    global build
    puts "top: reading $stage.odb"
    read_db $build/$stage.odb
    read_sdc flow/acb_top/acb_top_flow.sdc
    source $::platform/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    # Keep the kit's slow and tiny cells out, and DFFHQx4, which has no scan twin
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

proc save_stage {stage} {
    global build
    puts "top: writing $stage.odb"
    write_db $build/$stage.odb
}
