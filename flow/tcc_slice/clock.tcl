# Slice clock tree

source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/tcc_slice/setup.tcl

flow_read_libraries {slow fast}
flow_read_stage 3_place
flow_read_constraints
flow_hook clock

set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)
source $flow_platform/setRC.tcl

# Price clock wires as the M5 they are routed on, not the platform's average
set_wire_rc -clock -layer M5

# Build the register tree with the SRAMs off it, then hang them on its leaves
set detached [clock_detach_macros $libs(macros)]
clock_tree_synthesis -root_buf $clock(root_buffer) -buf_list $clock(buffers) -max_skew $clock(max_skew)
clock_attach_macros $detached $clock(macro_leaf_buffer)

# Read the constraints again so the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
flow_free_scan_controls

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $clock(setup_margin)
flow_repair_hold $clock(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $flow_out/4_cts.skew.rpt
report_clock_latency > $flow_out/4_cts.latency.rpt
flow_report 4_cts
flow_save 4_cts
