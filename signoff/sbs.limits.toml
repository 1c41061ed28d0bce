# sbs.limits.toml: specification limits of the sbs level
kind = "block"
kit = "ihp-sg13g2"
cells = 66000                      # twice the planned 33,000 placed instances

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# clocks
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 7.142                  # 140 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0                   # 20 MHz
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 1.0]

# port budgets
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "spec_*"
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 25.0]
load_ff = 50                       # next node of the ring

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# throughput of the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_bins_per_cycle"
min = 1.0

# outline fixed at RTL freeze: 2,097.90 x 1,398.60 um, 54% at the start of placement
[[goal]]
figure = "die_area_um2"
min = 2934000
max = 2934250

[[goal]]
figure = "die_width_um"
min = 2097.8
max = 2098.0

[[goal]]
figure = "die_height_um"
min = 1398.5
max = 1398.7

# power on the sustained workload at typical, release 1.1 (1.0: 93.2 mW)
[[goal]]
figure = "power_mw"
max = 78.0
