# Slice final database

source flow/lib/flow.tcl
source flow/tcc_slice/setup.tcl

flow_read_libraries slow
flow_read_stage 5_route

# Write the routed slice for sign-off and the GDS merge
write_def $flow_out/6_final.def
write_verilog -remove_cells [list $taps(master)] $flow_out/6_final.v
flow_note "saved $flow_out/6_final.def and .v"
