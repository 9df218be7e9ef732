# voq_port: one ingress port of the quad, hardened and placed four times
kind = "block"
kit = "asap7"

# ceiling, twice the planned 70,000 placed cells
cells = 140000

[limits]
# the partition's share of the 2% static drop per rail; the top takes 1.5%
ir_drop_pct = 0.5

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.7111
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 2.0

# Outline at RTL freeze: 273.024 x 166.590 um, from 63% utilization
[[goal]]
figure = "die_area_um2"
max = 45500
