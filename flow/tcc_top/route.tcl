# Top routing

source flow/lib/flow.tcl
source flow/tcc_top/setup.tcl

flow_read_libraries {slow fast}
flow_read_stage 4_cts
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
flow_hook route

set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)
source $flow_platform/setRC.tcl

# Route globally, repair on its wires, and route again where cells moved
# global_route stops on overflow, so detailed routing starts only from a route without it.
global_route -congestion_report_file $flow_out/5_route.congestion.rpt
estimate_parasitics -global_routing
repair_design -slew_margin $route(slew_margin)
repair_timing -setup -setup_margin $route(setup_margin)
flow_repair_hold $route(hold_margin)
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental

# Stop short of detailed routing while setup misses by more than 5% of the period
estimate_parasitics -global_routing
set period [get_property [get_clocks clk] period]
set setup_wns [sta::worst_slack -max]
flow_note [format "global route: setup WNS %.3f ns, hold WNS %.3f ns" [expr {$setup_wns / 1000.0}] \
  [expr {[sta::worst_slack -min] / 1000.0}]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $flow_out/5_route.global.paths.rpt
if {$setup_wns < -0.05 * $period} {
  error "route: setup misses by [format %.0f [expr {-$setup_wns}]] ps on global routes, over 5% of the period"
}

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
global_connect

flow_save 5_route
extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules

# Report the tree at each corner, at the top's registers and through the slices
foreach corner {slow fast} {
  report_clock_skew -corner $corner > $flow_out/5_route.skew_$corner.rpt
  report_clock_latency -corner $corner > $flow_out/5_route.latency_$corner.rpt
  report_clock_latency -corner $corner -include_internal_latency > $flow_out/5_route.latency_slices_$corner.rpt
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $flow_out/5_route.hold.rpt
flow_report 5_route
