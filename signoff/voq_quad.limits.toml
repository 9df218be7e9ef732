# voq_quad: the top, with four voq_port partitions
kind = "block"
kit = "asap7"

# ceiling for the top's own cells, twice the planned 36,000
cells = 72000

[limits]
# the top's share of the 2% static drop per rail; each partition takes 0.5%
ir_drop_pct = 1.5

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.7111
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# west: beats in, credits out
[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.285]

# east: channels out, credits in
[[timing.port]]
name = ["tx*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# north: register port on clk_reg
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 1.2

[[goal]]
figure = "bench_throughput_beats_per_9_cycles"
min = 32.0

[[goal]]
figure = "bench_cell_latency_max_cycles"
max = 19

[[goal]]
figure = "bench_credit_latency_max_cycles"
max = 4

# Outline at RTL freeze: 414.072 x 706.860 um, four partitions stacked west and the east strip
[[goal]]
figure = "die_area_um2"
max = 292700
