# Top placement

source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/tcc_top/setup.tcl

flow_read_libraries slow
flow_read_stage 2_pdn
flow_read_constraints
flow_hook place

# Hold the scan enable at its func level while placing and repairing for func setup. The enable comes from the east
# edge and reaches the west column in a shift cycle of 10 ns; the clock and route stages free it again for hold repair.
set_case_analysis 0 [get_ports $constraints(free_ports)]

# Draw the placement anew where PLACE_SEED asks, to see how much a figure owes to the draw
flow_place 3_place [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]
