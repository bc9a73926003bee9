# Transport context cache top level, as the specification sets it

kind = "block"
kit = "asap7"

# planned size ceiling of the top's own logic, twice its estimate of 16,000 cells
cells = 32000

# the 3% static drop per rail is shared: 2% in the top, 1% in each slice
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite clock, divided from clk, and its copy forwarded on s_axil_aclk
[[timing.clock]]
name = ["csr_clk", "s_axil_aclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# forwarded clock in scan shift, where it is declared there
[[timing.clock]]
name = "s_axil_aclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
optional = true

# host request and completion links
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# transmit and fabric response links
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# AXI4 fill port
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# AXI4-Lite port, on csr_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# drive and load at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained rate, one transfer per link per cycle
[[goal]]
figure = "bench_ops_per_kcycle"
min = 2000

# hit request to transmit link, no contention
[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

# response to completion, no contention
[[goal]]
figure = "bench_response_latency_cycles"
max = 10

# outline fixed at RTL freeze: 497.88 x 198.18 um, four slices in a row with channels of at most 12 um, the west
# column and the north and south bands
[[goal]]
figure = "die_area_um2"
max = 98680
