# Top placement

source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/tcc_top/setup.tcl

flow_read_libraries slow
flow_read_stage 2_pdn
flow_read_constraints
flow_hook place

flow_place 3_place
