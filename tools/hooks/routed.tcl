# Layout tool repair on routed wires

# Repair setup and hold on extracted wires, then route the changes again.
repair_routed_timing -extract_args [list -ext_model_file $::flow_platform/rcx_patterns.rules]
