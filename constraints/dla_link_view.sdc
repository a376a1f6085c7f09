# Link partition constraints with every clock

# Full-rate recovered clock
create_clock -name rx_full -period 1000 [get_ports rx_full_clk]
set_clock_uncertainty -setup 30 [get_clocks rx_full]
set_clock_uncertainty -hold 10 [get_clocks rx_full]

# Half-rate recovered clock
create_clock -name rx_half -period 2000 [get_ports rx_half_clk]
set_clock_uncertainty -setup 60 [get_clocks rx_half]
set_clock_uncertainty -hold 10 [get_clocks rx_half]

# Core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Scan shift clock
# In shift the top's root mux drives scan_clk into the core_clk pin as well,
# so the paths between the rx and core trees meet their hold checks under
# it. The tree builder takes one clock for each pin, so scan_clk joins the
# core tree only once the tree is built.
set scan_sources [get_ports scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set scan_sources [get_ports {scan_clk core_clk}]
}
create_clock -name scan_clk -period 10000 -add $scan_sources
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The PHY drives one rate at a time, and the two rx clocks meet only at the
# glitch-free mux, so no path runs between them.
set_clock_groups -physically_exclusive -name rx_rate -group rx_full -group rx_half

# scan_clk passes this partition's scan mux, and the top's mux at the core
# root, only while scan_mode holds every functional clock off.
set_clock_groups -logically_exclusive -name shift -group scan_clk -group {rx_full rx_half core_clk}

# Static scan mode select
# scan_mode changes only while the clocks are stopped, and every sign-off
# mode holds it by case analysis, so no path from it is timed here.
set_false_path -from [get_ports scan_mode]

source [file join [file dirname [info script]] dla_link_interface.sdc]

# Scan chains
# Chains 0 to 4 shift on the rx tree, which scan_clk reaches through the
# partition's mux. Chain 5 shifts on the core tree, which scan_clk reaches
# through the core_clk pin, so its pins take the core budgets here.
set rx_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set rx_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 4000 $rx_scan_inputs
set_input_delay {*}$scan_edge -min 1000 $rx_scan_inputs
set_output_delay {*}$scan_edge -max 4000 $rx_scan_outputs
set_output_delay {*}$scan_edge -min 0 $rx_scan_outputs
set_input_delay {*}$core_edge -max 660 [get_ports {scan_in[5]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$core_edge -max 660 [get_ports {scan_out[5]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[5]}]

# Scan enable
# scan_en changes only between shift and capture, and every sign-off mode
# holds it by case analysis. It is timed here against core_clk, whose tree
# carries scan_clk in shift, so that its buffer tree reaches every scan flop
# within most of a core cycle.
set_input_delay {*}$core_edge -max 200 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
