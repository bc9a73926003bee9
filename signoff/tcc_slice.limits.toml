# Transport context cache slice, as the specification sets it

kind = "block"
kit = "asap7"

# planned size ceiling, twice the slice estimate of 26,000 cells
cells = 52000

# the 3% static drop per rail is shared: 1% in the slice, 2% in the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze: 3:2 upright, 99.36 x 149.04 um, sized at 56% utilization of cells and macros over the core
[[goal]]
figure = "die_area_um2"
max = 14810
