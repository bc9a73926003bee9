# Top final database

source flow/lib/flow.tcl
source flow/tcc_top/setup.tcl

flow_read_libraries slow
flow_read_stage 5_route

# Write the routed top for sign-off and the GDS merge
write_def $flow_out/6_final.def
write_verilog -remove_cells [list $taps(master)] $flow_out/6_final.v
flow_note "saved $flow_out/6_final.def and .v"

# Estimate the static drop of each rail from the bump array
# The platform gives M8 and M9 no resistance, which stops the analysis, so they take the extraction rules' values.
source $flow_platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_sdc $::env(FLOW_SDC)
set_pdnsim_source_settings -bump_dx 25 -bump_dy 25 -bump_size 16 -bump_interval 2
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type BUMPS -voltage_file $flow_out/6_final.ir_$net.csv
}
