# Top ports and crossings

# Load every output like the board
set_load 4 [all_outputs]

# Asynchronous resets
# Each reset reaches only synchronizers, here and in the partitions, and
# hresetn also sets hreadyout directly. Bound the wires so that release
# reaches every one within a core cycle.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n hresetn}]

# Register crossings between hclk and core_clk
# Every path between the two clocks ends on a two-flop synchronizer of a
# four-phase request or acknowledge, or on a holding register that loads
# only once the synchronized request or acknowledge has arrived, while the
# far side holds the bundle still. The bound settles each bundle well
# within the two core cycles of its handshake's synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# PHY lanes against the PHY clock at the pin
# The PHY changes the data 200 to 400 ps after the rising edge at full rate
# and 200 to 800 ps at half rate. The partitions capture it on the falling
# edge, so the delays count from the rising edge.
foreach link {0 1 2 3} {
  set lanes [get_ports phy_data_${link}*]
  if {[llength [get_clocks -quiet rx_full_$link]]} {
    set_input_delay -clock rx_full_$link -max 400 -add_delay $lanes
    set_input_delay -clock rx_full_$link -min 200 -add_delay $lanes
  }
  if {[llength [get_clocks -quiet rx_half_$link]]} {
    set_input_delay -clock rx_half_$link -max 800 -add_delay $lanes
    set_input_delay -clock rx_half_$link -min 200 -add_delay $lanes
  }
}

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Mesh ingress and global sync
set core_edge [at_mean_arrival core_clk]
set mesh_outputs [get_ports {mesh_data_* mesh_valid_* mesh_start_*}]
set_output_delay {*}$core_edge -max 425 $mesh_outputs
set_output_delay {*}$core_edge -min 0 $mesh_outputs
set_input_delay {*}$core_edge -max 470 [get_ports sync_in]
set_input_delay {*}$core_edge -min 0 [get_ports sync_in]

# AHB-Lite slave
set hclk_edge [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_input_delay {*}$hclk_edge -max 1250 $ahb_inputs
set_input_delay {*}$hclk_edge -min 0 $ahb_inputs
set_output_delay {*}$hclk_edge -max 1250 $ahb_outputs
set_output_delay {*}$hclk_edge -min 0 $ahb_outputs
