# Top metal revision views from its spliced DEF

source flow/lib/flow.tcl
source flow/tcc_top/setup.tcl

flow_read_libraries {slow fast}
flow_note "reading $flow_out/6_final.def"
read_def $flow_out/6_final.def
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
source $flow_platform/setRC.tcl

# Write the final views
write_db $flow_out/6_final.odb
write_verilog -remove_cells [list $taps(master)] $flow_out/6_final.v
extract_parasitics -for_timing -ext_model_file $flow_platform/rcx_patterns.rules
write_spef $flow_out/6_final.spef
flow_note "saved $flow_out/6_final.odb, .v and .spef"
flow_note [format "final: setup WNS %.3f ns, hold WNS %.3f ns" [expr {[sta::worst_slack -max] / 1000.0}] \
  [expr {[sta::worst_slack -min] / 1000.0}]]

# Report the tree at each corner and the paths through the patch
foreach corner {slow fast} {
  report_clock_skew -corner $corner > $flow_out/6_final.skew_$corner.rpt
  report_clock_latency -corner $corner > $flow_out/6_final.latency_$corner.rpt
  report_clock_latency -corner $corner -include_internal_latency > $flow_out/6_final.latency_slices_$corner.rpt
}
source $::env(METAL_PATCH)
set patch_pins {}
foreach gate $metal_gates {
  lappend patch_pins [get_pins [lindex $gate 0]/[lindex $gate 3]]
}
report_checks -through $patch_pins -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $flow_out/metal_setup.rpt
report_checks -through $patch_pins -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $flow_out/metal_hold.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $flow_out/6_final.hold.rpt
flow_report 6_final
