# Link partition ports and crossings

# Load every output as the top's pins are loaded
set_load 4 [all_outputs]

# Asynchronous resets
# Both resets are synchronized wherever they are used. Bound their wires so
# that release reaches every first stage within a core cycle.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]

# Crossings between the rx tree and the core tree
# Every path between these clocks ends on a two-flop synchronizer (Gray
# counts, arm, lock, overflow and the clock mux's rate select), on the
# asynchronous clear of the rx reset synchronizer (the write reset), on an
# elastic-buffer read that the synchronized write count qualifies, or on the
# frame length, whose sources change only while the write side is held in
# reset with its clock stopped. The bound keeps each within one core cycle,
# and the 800 ps also holds the Gray counts to the specification's limit.
set rx_clocks [get_clocks -quiet {rx_full rx_half}]
set_max_delay 800 -ignore_clock_latency -from $rx_clocks -to [get_clocks core_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $rx_clocks
set_false_path -hold -from $rx_clocks -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to $rx_clocks

# Lanes against the PHY clock at the pin
# The PHY changes the data 200 to 400 ps after the rising edge at full rate
# and 200 to 800 ps at half rate. The capture registers take it on the
# falling edge of the same clock, so the delays count from the rising edge.
set lanes [get_ports lane_data*]
if {[llength [get_clocks -quiet rx_full]]} {
  set_input_delay -clock rx_full -max 400 -add_delay $lanes
  set_input_delay -clock rx_full -min 200 -add_delay $lanes
}
if {[llength [get_clocks -quiet rx_half]]} {
  set_input_delay -clock rx_half -max 800 -add_delay $lanes
  set_input_delay -clock rx_half -min 200 -add_delay $lanes
}

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Core side pins
# Each of these pins is a register at the partition edge, so the budget
# leaves 70% of the cycle to the wire across the top.
set core_inputs [get_ports {ctl_*}]
set core_outputs [get_ports {eb_* sts_*}]
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 660 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 660 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
