# Link partition: the specification's limits
kind = "block"
kit = "asap7"
# Twice the partition's planned size, which the first synthesis corrected
# to about 12,000 cells with DESKEW_DEPTH at 12, the top of its range
cells = 24000

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = ["core_clk"]
modes = ["func_full", "func_half"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.0283]

[[timing.clock]]
name = ["rx_full*"]
modes = ["func_full"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx_half*"]
modes = ["func_half"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at 58% utilization: the placed cells of the frozen RTL (about
# 2,670 um2) fill 58% of a core of about 4,600 um2, 0.55 as tall as wide;
# the 1.08 um ring around it gives a die of about 93.6 x 52.5 um.
[[goal]]
figure = "die_area_um2"
max = 4950
