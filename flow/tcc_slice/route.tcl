# Slice routing

source flow/lib/flow.tcl
source flow/tcc_slice/setup.tcl

flow_read_libraries {slow fast}
flow_read_stage 4_cts
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
flow_hook route

set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)
source $flow_platform/setRC.tcl

# Route globally, repair on its wires, and route again where cells moved
global_route -congestion_report_file $flow_out/5_route.congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $clock(setup_margin)
flow_repair_hold $clock(hold_margin)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Route in detail
detailed_route -output_drc $flow_out/5_route.drc.rpt \
  -bottom_routing_layer $route(min_layer) -top_routing_layer $route(max_layer)
flow_hook routed

# Fill the rows, in every threshold flavour that the rows hold
set fillers {}
foreach vt $libs(vt) {
  foreach cell $route(fillers) {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose

flow_save 5_route
extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
flow_report 5_route
