include = "signoff/tcc_top.limits.toml"
design = "designs/tcc_top.json"

[files]
synth = "build/synth/tcc_top/tcc_top.v"
def = "build/tcc_top/6_final.def"
gds = "build/tcc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcc_top.sdc"]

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

[[macro]]
name = "tcc_slice"
lef = "build/tcc_slice/tcc_slice.lef"
gds = "build/tcc_slice/6_final.gds"
lib = { slow = "build/tcc_slice/tcc_slice_slow.lib", typical = "build/tcc_slice/tcc_slice_typical.lib", fast = "build/tcc_slice/tcc_slice_fast.lib" }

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

# shift holds both resets inactive, and the synchronizers are bypassed there
[[crossing]]
scheme = "other"
from = ["rst_n", "csr_rst_n"]
modes = ["shift"]
reason = "in scan mode each reset pin drives the synchronous resets directly, so no synchronizer stands behind it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each asserted at once and released through its own synchronizer on clk"

# bump array of the integration notes, fed on the M9 straps under each 16 um bump, or the nearest strap of the rail
# where the 21.6 um strap pitch leaves none under a bump
[power]
sources.VDD = [
  ["M9", 29.88, 25.0], ["M9", 73.08, 25.0], ["M9", 116.28, 25.0], ["M9", 181.08, 25.0], ["M9", 224.28, 25.0],
  ["M9", 267.48, 25.0], ["M9", 332.28, 25.0], ["M9", 375.48, 25.0], ["M9", 418.68, 25.0], ["M9", 483.48, 25.0],
  ["M9", 29.88, 75.0], ["M9", 73.08, 75.0], ["M9", 116.28, 75.0], ["M9", 181.08, 75.0], ["M9", 224.28, 75.0],
  ["M9", 267.48, 75.0], ["M9", 332.28, 75.0], ["M9", 375.48, 75.0], ["M9", 418.68, 75.0], ["M9", 483.48, 75.0],
  ["M9", 29.88, 125.0], ["M9", 73.08, 125.0], ["M9", 116.28, 125.0], ["M9", 181.08, 125.0], ["M9", 224.28, 125.0],
  ["M9", 267.48, 125.0], ["M9", 332.28, 125.0], ["M9", 375.48, 125.0], ["M9", 418.68, 125.0], ["M9", 483.48, 125.0],
  ["M9", 29.88, 175.0], ["M9", 73.08, 175.0], ["M9", 116.28, 175.0], ["M9", 181.08, 175.0], ["M9", 224.28, 175.0],
  ["M9", 267.48, 175.0], ["M9", 332.28, 175.0], ["M9", 375.48, 175.0], ["M9", 418.68, 175.0], ["M9", 483.48, 175.0]
]
sources.VSS = [
  ["M9", 48.28, 50.0], ["M9", 91.48, 50.0], ["M9", 156.28, 50.0], ["M9", 199.48, 50.0], ["M9", 242.68, 50.0],
  ["M9", 307.48, 50.0], ["M9", 350.68, 50.0], ["M9", 393.88, 50.0], ["M9", 458.68, 50.0], ["M9", 48.28, 100.0],
  ["M9", 91.48, 100.0], ["M9", 156.28, 100.0], ["M9", 199.48, 100.0], ["M9", 242.68, 100.0], ["M9", 307.48, 100.0],
  ["M9", 350.68, 100.0], ["M9", 393.88, 100.0], ["M9", 458.68, 100.0], ["M9", 48.28, 150.0], ["M9", 91.48, 150.0],
  ["M9", 156.28, 150.0], ["M9", 199.48, 150.0], ["M9", 242.68, 150.0], ["M9", 307.48, 150.0], ["M9", 350.68, 150.0],
  ["M9", 393.88, 150.0], ["M9", 458.68, 150.0]
]
