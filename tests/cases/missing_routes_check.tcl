# Missing route check on a top with stale guides

# Restore the routes of CASE_DB in an incremental route, list the nets that miss a pin, route them again and list
# them once more, with the layers and wire settings of the global route stage
source flow/acb_top/setup.tcl
source flow/acb_top/clocks.tcl
set ::clock_tree_built 1
read_db $::env(CASE_DB)
read_sdc flow/acb_top/acb_top_flow.sdc
source $::platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -resistance 0.0075 -capacitance 0.185
set_global_routing_layer_adjustment M2-M7 0.15
global_route -start_incremental
global_route -end_incremental

source flow/acb_top/missing_routes.tcl
set missing [missing_routes]
puts "missing_routes: before [dict size $missing] nets"
foreach name [dict keys $missing] {
    puts "missing_routes: missed $name"
}
if {[dict size $missing]} {
    route_missing $missing
    set missing [missing_routes]
}
puts "missing_routes: after [dict size $missing] nets [dict keys $missing]"
