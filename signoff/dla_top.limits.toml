# Top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000

[[timing.clock]]
name = ["core_clk"]
modes = ["func_full", "func_half"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.0283]

[[timing.clock]]
name = ["hclk"]
modes = ["func_full", "func_half"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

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

# PHY lanes, timed to the PHY clock at the pin
[[timing.port]]
name = ["phy_data_*"]
modes = ["func_full"]
input_ns = [0.2, 0.4]
against = "pin"

[[timing.port]]
name = ["phy_data_*"]
modes = ["func_half"]
input_ns = [0.2, 0.8]
against = "pin"

# Mesh ingress
[[timing.port]]
name = ["mesh_data_*", "mesh_valid_*", "mesh_start_*"]
modes = ["func_full", "func_half"]
output_ns = [0.0, 0.425]

# Global sync
[[timing.port]]
name = ["sync_in"]
modes = ["func_full", "func_half"]
input_ns = [0.0, 0.47]

# AHB-Lite slave
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes = ["func_full", "func_half"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp", "irq"]
modes = ["func_full", "func_half"]
output_ns = [0.0, 1.25]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: 16 of 17 core cycles at full rate, 8 of 17 at half rate
[[goal]]
figure = "bench_full_rate_words_per_17_cycles"
min = 16.0

[[goal]]
figure = "bench_half_rate_words_per_17_cycles"
min = 8.0

# Fixed latency at zero pad, the largest over all runs
[[goal]]
figure = "bench_max_zero_pad_latency_cycles"
max = 7

# Outline: four partitions of 93.6 x 52.5 um at 58% utilization in link
# order 2 um below the north edge, channels of at most 12 um and 5 um at
# each end, over a 41.2 um strip that the SRAMs' 33.6 um height sets:
# about 420.4 x 95.6 um, 4.4 times as wide as it is tall.
[[goal]]
figure = "die_area_um2"
max = 40250

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 4.0 }
