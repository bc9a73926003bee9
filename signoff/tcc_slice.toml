include = "signoff/tcc_slice.limits.toml"
design = "designs/tcc_slice.json"

[files]
synth = "build/synth/tcc_slice/tcc_slice.v"
def = "build/tcc_slice/6_final.def"
gds = "build/tcc_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcc_slice.sdc"]

# every port faces a register, queue or FIFO of the top, which takes 40% of the period
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the top's park SRAMs, which the bench builds around the slice
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# unused test mode
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice keeps scan_mode to match the top's scan ports, and its clock gates take their test enable from scan_en"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are inserted by the layout flow; scan_out is tied low in the RTL"

[power]
sources = {}
