# Link partition, scan shift mode

# Shift clock
# The top's root mux drives scan_clk into the core_clk pin as well, so both
# trees shift on one clock.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode settings
# Pass scan_clk at the rx mux and hold the reset synchronizers inactive.
set_case_analysis 1 [get_ports scan_mode]
# Shift every chain.
set_case_analysis 1 [get_ports scan_en]
# Stop both rx clocks, so that the rate enable registers stay idle.
set_case_analysis 0 [get_ports rx_full_clk]
set_case_analysis 0 [get_ports rx_half_clk]

source [file join [file dirname [info script]] dla_link_drivers.sdc]

# Load every output as the top's pins are loaded
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Every data pin against the shift clock
# Inputs settle 1 to 4 ns after the scan_clk edge, and outputs are sampled
# 4 ns before the next one. The top's own pins take 3 ns of this, which
# leaves 1 ns for its wires to the partition.
set shift_inputs [get_ports {lane_data* ctl_* scan_in*}]
set shift_outputs [all_outputs]
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 4000 $shift_inputs
set_input_delay {*}$scan_edge -min 1000 $shift_inputs
set_output_delay {*}$scan_edge -max 4000 $shift_outputs
set_output_delay {*}$scan_edge -min 0 $shift_outputs

# Asynchronous resets
# The raw resets still reach the first stages of their synchronizers, whose
# outputs scan_mode holds inactive. Bound them as in the functional modes.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]
