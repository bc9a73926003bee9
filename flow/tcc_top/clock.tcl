# Top clock tree

source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/scan.tcl
source flow/tcc_top/setup.tcl

flow_read_libraries {slow fast}
flow_read_stage 3_place
flow_read_constraints
flow_hook clock

set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)
source $flow_platform/setRC.tcl
set_wire_rc -clock -layer M5

# Take the regions off, which only guided placement
# The legalizer keeps every cell that is not a member out of a region, so the tree's buffers for the west column would
# land outside it, up to 80 um from their registers (skew of 500 ps in the first tree).
set block [ord::get_db_block]
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Let the tree size and copy the clock gates
# Most registers of the top sit behind clock gates, and a single ICGx1 cannot drive a FIFO entry spread over 100 um.
unset_dont_use [get_lib_cells */ICGx*]

# Build the register tree with the park SRAMs off it, then hang them on its leaves
# The slices stay on the tree, which balances them by the insertion delay that their views give.
# Keep the listed cells where placement put them
foreach name $clock(fixed) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock: no cell $name to fix"
  }
  $inst setPlacementStatus FIRM
}

set detached [clock_detach_macros {fakeram_256x128}]
clock_tree_synthesis -root_buf $clock(root_buffer) -buf_list $clock(buffers) -max_skew $clock(max_skew) \
  -clone_clock_gates
clock_attach_macros $detached $clock(macro_leaf_buffer)

# Clock the divider and the scan clock mux from an upper level of the tree
# Both sit beside the CSR and start a tree of their own, so on a leaf of the clk tree the CSR registers arrived about
# 210 ps after the clk registers (744 ps at SS). Moved up by the delay of the divider, mux and csr_clk tree, the two
# clocks arrive together.
clock_move_up $clock(divider_pins)

# Bring each slice's registers into the middle of the top's
set window_file [file join [file dirname [flow_macro_view tcc_slice lef]] tcc_slice_clock.txt]
set window [string trim [read [set handle [open $window_file]]]]
close $handle
clock_balance_blocks clk tcc_slice $window $clock(block_derate) $clock(block_delay_cells) $clock(block_tolerance_ps) \
  $clock(generators)

# Keep the flops of each leaf together in the shift chains
scan_restitch_by_clock
global_connect

# Read the constraints again so the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
flow_free_scan_controls

# Repair on global routes
# The bands carry long nets that detour round closed layers, and on placement estimates they read several hundred ps
# faster than once routed, so setup repair after routing sped up thousands of paths and broke their hold again.
global_route
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $clock(setup_margin)
flow_repair_hold $clock(hold_margin)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement

# Report the tree at each corner, at the top's registers and through the slices
foreach corner {slow fast} {
  report_clock_skew -corner $corner > $flow_out/4_cts.skew_$corner.rpt
  report_clock_latency -corner $corner > $flow_out/4_cts.latency_$corner.rpt
  report_clock_latency -corner $corner -include_internal_latency > $flow_out/4_cts.latency_slices_$corner.rpt
}
flow_report 4_cts
flow_save 4_cts
