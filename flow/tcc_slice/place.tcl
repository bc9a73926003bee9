# Slice placement

source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/tcc_slice/setup.tcl

flow_read_libraries slow
flow_read_stage 2_pdn
flow_read_constraints
flow_hook place

flow_place 3_place

# Hold the placed slice to its constraints, macros and supplies
flow_check_endpoints
flow_check_macros
flow_check_supplies

# Write the scan-stitched netlist for the equivalence check, without the taps, which have no function
write_verilog -remove_cells [list $taps(master)] $flow_out/3_place.v
flow_note "netlist $flow_out/3_place.v"
