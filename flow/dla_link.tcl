# Link partition layout settings

# Outline
# The core is sized from the cell area after the scan swap. Its shape
# follows the plan's first cut of 100 x 55 um.
set core_utilization 0.58
set core_aspect [expr {55.0 / 100.0}]
set core_margin 1.08

# Pins
# Lanes and their clocks enter on the north edge above the middle of the
# block. The south edge faces the top's strip, with core_clk at its
# middle and the elastic buffer's word on both sides of it.
set pin_layer M5
set north_pin_pitch 0.384
set north_pins {rx_full_clk rx_half_clk lane_data[0:127]}
set north_anchor {}
set south_pin_pitch 0.336
set south_pins {
  scan_clk scan_mode scan_en scan_in[0:5] scan_out[0:5]
  core_rst_n rx_rst_n ctl_*
  eb_valid eb_start eb_data[0:63] core_clk eb_data[64:127]
  sts_*
}
set south_anchor core_clk

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# Supply pins on M6 for the top's M7 landing pads
set supply_pin_layer M6
set rail_pitch 0.54
set pin_strap_pitch 5.4

# The M5 straps stand at half the pitch of the M6 pins. The drop gathered
# in the rails and M2-M5 via stacks between the big clock buffers and the
# nearest M5 strap, and a closer strap shortens that run and doubles the
# stacks, while the pins that the top lands on stay as they are.
set strap_pitch 2.7

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.68
set clock_wire_layer M5

# Clock tree
# SLVT buffers keep the rx tree, which starts behind the two mux stages,
# well inside its insertion budget. The slew aim at the slow corner leaves
# the clock pins under the typical corner's limit.
set cts_max_skew 40
set cts_max_slew 80
set cts_options {-buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}}

# The core tree waits at its root for the rx tree, which starts behind the
# clock mux, so that both meet in scan shift, where scan_clk enters the
# mux at its last stage. The delay takes SLVT buffers like the trees, so
# that it scales across corners as the top's tree does.
set root_delay {core_clk scan_clk core_clk}
set root_delay_cell BUFx4_ASAP7_75t_SL
set root_delay_tolerance 15
set root_delay_before_tree 0

# In scan shift the crossings' first stages get three buffers each, for
# hold in both directions: the top's scan tree reaches the scan_clk pin up
# to about 25 ps before or after its core tree reaches core_clk (FF), which
# no view shows, and the flow keeps 10 ps of hold beyond that.
set crossing_pad {{*sync*.meta*/D} BUFx2_ASAP7_75t_R 3}

# Timing repair
# Hold keeps 10 ps in hand, since sign-off's extraction reads about 3 ps
# less than the global routes.
set setup_margin 0
set hold_margin 10
set grt_hold_options {-hold_margin 10}

# Detailed route
# Routing starts only within this much of setup closure at global route.
# Decap fills a tenth of the free sites, where the grid fed at the supply
# pins sags most.
set route_slack_floor 20
set decap_masters {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R}
set decap_share 0.10

# Timing ECO on the routed design
# Hold aims at 12 ps, the flow's 10 ps and the 1.6 ps by which the ECO's
# extraction reads the paths that it repairs above sign-off's, because flat
# timing takes nothing from a path within one of the partition's trees and
# its loss of 2 to 23 ps falls on the scan-shift paths between the two
# trees, which hold 31 ps or more alone.
set eco_rounds 3
set eco_hold_margin 12
set eco_raise_setup 0

# Fill
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Scan chains
# Chains 0 to 4 run on the rx tree, behind the clock mux, and chain 5 on
# the core tree. A chain may not end on a synchronizer's first stage.
set scan_trees {
  u_rx_clock_mux.u_scan_mux {0 1 2 3 4}
  core_clk {5}
}
set sync_first_stage_pattern {*.meta$*}
set max_chain_length 1000
set scan_enable_fanout 24
set scan_band_height 2.16
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_in_buffer BUFx2_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
