# Slice settings with the response port on the north edge

source flow/tcc_slice/setup.tcl

set pins(north) {clk rst_n init_done req_* rsp_* fill_* replay_* cpl_* miss_* done_* mshr_free* age_tick cfg_* ev_*}
set pins(south) {issue_* scan_*}
