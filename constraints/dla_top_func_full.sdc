# Top, full-rate functional mode

# Core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# AHB clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Full-rate recovered clocks
foreach link {0 1 2 3} {
  create_clock -name rx_full_$link -period 1000 [get_ports rx_full_clk_$link]
  set_clock_uncertainty -setup 30 [get_clocks rx_full_$link]
  set_clock_uncertainty -hold 10 [get_clocks rx_full_$link]
}

# Mode settings
# Time the links at full rate only. Holding the half-rate clock pins leaves
# each glitch-free mux passing rx_full and its half-rate enable registers
# idle, and func_half times them.
set_case_analysis 0 [get_ports {rx_half_clk_0 rx_half_clk_1 rx_half_clk_2 rx_half_clk_3}]
# Select the functional clocks at every scan mux and stop the shift clock.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_clk]
# Keep the scan flops on their functional data. scan_in then reaches
# nothing that is sampled, so it is held too.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] dla_top_drivers.sdc]
source [file join [file dirname [info script]] dla_top_interface.sdc]

# Chain outputs outside shift
# No one samples scan_out outside shift. Bound it loosely, so that its paths
# stay timed without asking anything of the wires across the die.
set_max_delay 2000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
