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
  scan_clk scan_mode scan_en scan_in[0:4] scan_out[0:4]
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
set strap_pitch 5.4

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.68
set clock_wire_layer M5

# Scan chains
# Chains 0 to 3 run on the rx tree, behind the clock mux, and chain 4 on
# the core tree. A chain may not end on a synchronizer's first stage.
set scan_trees {
  u_rx_clock_mux.u_scan_mux {0 1 2 3}
  core_clk {4}
}
set sync_first_stage_pattern {*.meta$*}
set max_chain_length 1000
set scan_enable_fanout 24
set scan_band_height 2.16
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
