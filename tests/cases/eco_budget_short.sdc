create_clock -name clk -period 1250 [get_ports clk]
set_input_delay -clock clk -max 650 [get_ports fab_rsp_valid]
set_input_delay -clock clk -min 0 [get_ports fab_rsp_valid]
# The output keeps the base's 500 ps
set_output_delay -clock clk -max 500 [get_ports fab_tx_valid]
set_output_delay -clock clk -min 0 [get_ports fab_tx_valid]
