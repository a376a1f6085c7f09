# Top level layout settings

# Outline
# The four partitions sit in link order 2 um below the north edge, with
# 10 um channels and 5 um at each end. The strip below them holds the
# SRAMs and the top's own logic, and sets the die's height.
set partition_master dla_link
set partition_count 4
set partition_channel 10.0
set end_space 5.0
set north_gap 2.0
set north_row_margin 0.2
set strip_height 40.0
set core_margin 1.08

# SRAM pairs
# Each link's two SRAMs face one channel under the middle of the
# partition, the low half mirrored so that its pins face east.
set sram_low {u_delay_line%d.u_sram_low.u_macro}
set sram_high {u_delay_line%d.u_sram_high.u_macro}
set sram_channel 20.0
set macro_halo 1.08
# Rows, and so cells and the grid's stacked vias, keep this far east and
# west of every macro, so that the SRAMs' pins escape along M4
set macro_halo_x 3.0
# No V4 over the SRAMs' pin columns, from the edge to their M4 obstruction
set sram_pin_via_keepout {V4 0.1}

# Pins
# Each link's PHY pins line up with its partition's lane pins on M5, 2 um
# above them, and its mesh pins lie on M7 over the same span, half a pin
# pitch aside. The west edge faces the strip.
set phy_pin_layer M5
set phy_pins {rx_full_clk_%d rx_half_clk_%d phy_data_%d[0:127]}
set partition_phy_pins {rx_full_clk rx_half_clk lane_data[0:127]}
set mesh_pin_layer M7
set mesh_pins {mesh_data_%d[0:127] mesh_valid_%d mesh_start_%d}
set west_pin_layer M4
set west_pin_pitch 0.24
set west_pins {
  hclk hresetn hsel haddr[0:11] htrans[0:1] hwrite hsize[0:2] hwdata[0:31] hready
  hrdata[0:31] hreadyout hresp irq
  sync_in core_rst_n rx_rst_n
  scan_clk scan_mode scan_en scan_in[0:29] scan_out[0:29]
}
set south_pin_layer M5
set south_pins {core_clk}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# M7 straps take the strip's rails and land on the partitions' M6 supply
# pins. The M8/M9 mesh above carries the supply from bump points at
# 40 um per rail, which lie on its M9 straps (10 um apart per rail). The
# SRAMs set the drop.
set rail_pitch 0.54
# Over the SRAMs, where M6 is the only layer left for signals that cross
# them east to west, its straps stand 5.4 um apart.
set sram_strap_pitch 2.7
set sram_cross_strap_pitch 5.4
set landing_pitch 5.4
set mesh_pitch 10.0
set mesh_width 1.6
set supply_pin_layer M9

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.60
set clock_wire_layer M5

# Clock tree
# The tree builder balances the partitions' core_clk pins by the insertion
# delay that their views state. The SRAMs' clock pins leave the tree while
# it is built and join the leaf nets of their delay lines after.
set cts_max_skew 40
set cts_max_slew 80
set cts_options {-buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}}
set sram_master fakeregfile_128x64
set sram_clock_pins {wclk rclk}
set sram_clock_lead_levels 3
set sram_clock_buffer BUFx12f_ASAP7_75t_SL

# The hclk tree waits behind its root mux for the core tree, which reaches
# the partitions' own trees. Six buffers, what the first tree asked for,
# go in before the trees are built, so that the scan tree is balanced
# against them, and buffers ahead of the earlier root mux's scan input
# then bring the two trees together in scan shift.
set root_delay {u_hclk_mux.u_scan_mux/Y core_clk hclk}
set root_delay_cell BUFx4_ASAP7_75t_SL
set root_delay_tolerance 15
set root_delay_before_tree 6
set scan_balance {scan_clk {core_clk u_core_clock_mux.u_scan_mux/B1} {hclk u_hclk_mux.u_scan_mux/B1}}
set partition_scan_pins {scan_clk scan_clk core_clk}

# Timing repair
# On global routes the top's long clock nets read up to 30 ps later and
# 12 ps more skewed than once extracted, so hold is repaired there only
# where it fails, with nothing kept in hand, and the ECO on the routed
# design pads it to its margin.
set setup_margin 0
set hold_margin 6
set grt_hold_options {-hold_margin 0 -hold_missed_only}

# Upper layers
# The platform gives M8 and M9 no resistance, which the drop analysis
# needs, so they take the extraction rules' values (per um).
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Bumps
# Each rail is fed at bump points on its M9 straps, 40 um apart in both
# directions, with the VSS grid half a pitch off the VDD grid, and a VDD
# and VSS pair over the middle of each SRAM pair. Each bump feeds its strap
# at points over the pad's length, since M9 is thin.
set bump_pitch 40.0
set bump_length 8.0
set bump_points 3

# Detailed route
set route_slack_floor 20
set decap_masters {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R}
set decap_share 0.10

# Timing ECO on the routed design
# Hold aims at 13 ps, the flow's 10 ps and the 2.1 ps by which the ECO's
# extraction reads the paths that it repairs above sign-off's, rounded up.
# The rounds left after hold ask the worst setup paths for 2% of the period
# more, because the top's setup swings by tens of ps from one build to the
# next, and the partition's views change it.
set eco_rounds 3
set eco_hold_margin 13
set eco_raise_setup 1

# Fill
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Scan chains
# Chains 24 to 28 run on the core tree and chain 29 on the hclk tree. The
# partitions' own chains pass through them to the top's scan pins.
set scan_trees {
  u_core_clock_mux.u_scan_mux {24 25 26 27 28}
  u_hclk_mux.u_scan_mux {29}
}
set sync_first_stage_pattern {*.meta$*}
set max_chain_length 1000
set scan_enable_fanout 24
set scan_band_height 2.16
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_in_buffer BUFx2_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
