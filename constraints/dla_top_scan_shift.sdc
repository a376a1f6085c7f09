# Top, scan shift mode

# Shift clock
# The root muxes carry scan_clk into the core and AHB trees, which feed the
# partitions' core_clk pins, and it reaches the partitions' rx trees through
# their scan_clk pins.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode settings
# Pass scan_clk at every scan mux and hold the reset synchronizers inactive.
set_case_analysis 1 [get_ports scan_mode]
# Shift every chain.
set_case_analysis 1 [get_ports scan_en]
# Stop the functional clocks, so that the rate enable registers stay idle.
set_case_analysis 0 [get_ports {rx_full_clk_0 rx_full_clk_1 rx_full_clk_2 rx_full_clk_3}]
set_case_analysis 0 [get_ports {rx_half_clk_0 rx_half_clk_1 rx_half_clk_2 rx_half_clk_3}]
set_case_analysis 0 [get_ports {core_clk hclk}]

source [file join [file dirname [info script]] dla_top_drivers.sdc]

# Load every output like the board
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Every data pin against the shift clock
# The tester changes inputs 1 to 3 ns after the scan_clk edge and samples
# outputs 3 ns before the next one.
set shift_inputs [get_ports {phy_data_* sync_in hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in*}]
set shift_outputs [all_outputs]
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 3000 $shift_inputs
set_input_delay {*}$scan_edge -min 1000 $shift_inputs
set_output_delay {*}$scan_edge -max 3000 $shift_outputs
set_output_delay {*}$scan_edge -min 0 $shift_outputs

# Asynchronous resets
# The raw resets still reach the first stages of their synchronizers, whose
# outputs scan_mode holds inactive, and hresetn sets hreadyout. Bound them
# as in the functional modes.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n hresetn}]
