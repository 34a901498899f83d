kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "aclk"
modes = ["func", "bist"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "smp*"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "res_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "flag_*"
modes = ["func", "bist"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "s_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[goal]]
figure = "bench_results_per_turn"
min = 256

[[goal]]
figure = "bench_max_flag_latency_cycles"
max = 40

# outline: the L's bounding box, from four partitions, channels under 40 um, the band
# of top logic and a notch of about a third of the box
[[goal]]
figure = "die_area_um2"
max = 11700000
