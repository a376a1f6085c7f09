# Global placement

source $::env(FLOW_DIR)/scripts/common.tcl
open_checkpoint 3_scan

# Place for timing, with the pins fixed
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -skip_io -density $place_density

# Save the placement
save_checkpoint 4_gpl
