# Top constraints with every clock

# Core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# AHB clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Recovered clocks of the four links
foreach link {0 1 2 3} {
  create_clock -name rx_full_$link -period 1000 [get_ports rx_full_clk_$link]
  set_clock_uncertainty -setup 30 [get_clocks rx_full_$link]
  set_clock_uncertainty -hold 10 [get_clocks rx_full_$link]
  create_clock -name rx_half_$link -period 2000 [get_ports rx_half_clk_$link]
  set_clock_uncertainty -setup 60 [get_clocks rx_half_$link]
  set_clock_uncertainty -hold 10 [get_clocks rx_half_$link]
}

# Scan shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The PHY drives one rate at a time on each link, and the two rx clocks
# meet only at that partition's glitch-free mux, so no path runs between
# them.
set_clock_groups -physically_exclusive -name rx_rate_0 -group rx_full_0 -group rx_half_0
set_clock_groups -physically_exclusive -name rx_rate_1 -group rx_full_1 -group rx_half_1
set_clock_groups -physically_exclusive -name rx_rate_2 -group rx_full_2 -group rx_half_2
set_clock_groups -physically_exclusive -name rx_rate_3 -group rx_full_3 -group rx_half_3

# scan_clk passes the root muxes of core_clk and hclk, and each partition's
# rx mux, only while scan_mode holds every functional clock off.
set_clock_groups -logically_exclusive -name shift -group scan_clk \
  -group {core_clk hclk rx_full_0 rx_full_1 rx_full_2 rx_full_3 rx_half_0 rx_half_1 rx_half_2 rx_half_3}

# Static scan mode select
# scan_mode changes only while the clocks are stopped, and every sign-off
# mode holds it by case analysis, so no path from it is timed here.
set_false_path -from [get_ports scan_mode]

source [file join [file dirname [info script]] dla_top_interface.sdc]

# Scan chains against the shift clock
# The tester changes inputs 1 to 3 ns after the scan_clk edge and samples
# outputs 3 ns before the next one.
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 3000 $scan_inputs
set_input_delay {*}$scan_edge -min 1000 $scan_inputs
set_output_delay {*}$scan_edge -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out*]
