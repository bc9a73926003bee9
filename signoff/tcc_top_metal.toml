# Metal revision of the ECO revision: a guarded context table base and revision ID 1, made of spare cells in M1 to M5
include = ["signoff/tcc_top.limits.toml", "signoff/tcc_top.bumps.toml"]
name = "tcc_top-metal"
design = "designs/tcc_top_metal.json"

# the build, the revision's layout, the ECO revision's constraints, and the ECO revision's routed top that it starts from
[vars]
build = "build"
layout = "build/tcc_top_metal"
sdc = "build/tcc_top_eco/tcc_top.sdc"
start = "build/tcc_top_eco"

[files]
synth = "$build/synth/tcc_top_metal/tcc_top.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["$sdc"]

[[mode]]
name = "shift"
sdc = ["$sdc"]

# scan ports in both modes, and every port in shift, take 40% of the clk period
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# The fabric links' 650 ps is held by make check-eco-budget, since a timing port entry here cannot tighten the
# locked fab_* budget of 500 ps: runs with the base's 500 ps constraints passed with input_ns and with input_pct given.

[[macro]]
name = "tcc_slice"
lef = "$build/tcc_slice/tcc_slice.lef"
gds = "$build/tcc_slice/6_final.gds"
lib = { slow = "$build/tcc_slice/tcc_slice_slow.lib", typical = "$build/tcc_slice/tcc_slice_typical.lib", fast = "$build/tcc_slice/tcc_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are inserted by the layout flow; scan_out is tied low in the RTL"

# scan inputs in func, where the scan enable holds every scan mux on its functional input
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in functional operation, so the scan inputs reach no register's data through the slices' chains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each asserted at once and released through its own synchronizer on clk"

# address bits that the 8-byte transfers of the fill port and the OKAY or SLVERR responses of the registers fix
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_awaddr[0]", "m_axi_awaddr[1]",
  "m_axi_awaddr[2]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "every fill port transfer is one aligned 8-byte beat, and the registers answer only OKAY (00) or SLVERR (10)"

# reserved fields of the request descriptor and fabric response, register address bits [1:0] and reserved CSR bits
[[allow]]
what = "unread_input"
names = ["host_req_data[0]", "host_req_data[1]", "host_req_data[2]", "host_req_data[3]", "host_req_data[4]",
  "host_req_data[5]", "host_req_data[6]", "host_req_data[7]", "host_req_data[8]", "host_req_data[9]",
  "host_req_data[10]", "host_req_data[11]", "host_req_data[12]", "host_req_data[13]", "host_req_data[14]",
  "host_req_data[15]", "host_req_data[16]", "host_req_data[17]", "fab_rsp_data[0]", "fab_rsp_data[1]",
  "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[20]",
  "s_axil_wdata[21]", "s_axil_wdata[22]"]
reason = "the interface marks these bits reserved or ignored: descriptor bits [17:0], response bits [1:0], register address bits [1:0], and the bits [22:20] that no register defines"

# the taped-out base layers, ports, pins, outline and clock tree of the start stay; V5 and every layer above it are held
[frozen]
start = "$start/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_*_flop"]
reason = "a metal-only functional change on the taped-out base layers of the ECO revision: spare cells are wired in M1 to M5 and their vias, and the spare flip-flops that the patch takes join the clk tree as new sinks on its leaves"
