# Link partition, half-rate functional mode

# Core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Half-rate recovered clock
create_clock -name rx_half -period 2000 [get_ports rx_half_clk]
set_clock_uncertainty -setup 60 [get_clocks rx_half]
set_clock_uncertainty -hold 10 [get_clocks rx_half]

# Mode settings
# Time the write side at half rate only. Holding rx_full_clk leaves the
# glitch-free mux passing rx_half and the full-rate enable registers
# idle, and func_full times them.
set_case_analysis 0 [get_ports rx_full_clk]
# Select the functional clocks at every scan mux and stop the shift clock.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_clk]
# Keep the scan flops on their functional data. scan_in then reaches
# nothing that is sampled, so it is held too.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] dla_link_drivers.sdc]
source [file join [file dirname [info script]] dla_link_interface.sdc]

# Chain outputs outside shift
# Chains 0 to 4 end on the rx tree and chain 5 on the core tree. Each
# output takes the core pins' budget against the clock of its own tree.
set rx_edge [at_mean_arrival rx_half]
set rx_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$rx_edge -max 660 $rx_scan_outputs
set_output_delay {*}$rx_edge -min 0 $rx_scan_outputs
set_output_delay {*}$core_edge -max 660 [get_ports {scan_out[5]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[5]}]
