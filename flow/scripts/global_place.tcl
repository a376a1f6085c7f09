# Global placement

source $::env(FLOW_DIR)/scripts/common.tcl
open_checkpoint 3_scan

# Buffer the ports
# Sign-off wants a buffer between every switching port and the logic, also
# where the logic is a partition's pin, and later repairs keep these.
keep_port_buffers
buffer_ports

# Place for timing, with the pins fixed
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -skip_io -density $place_density

# Save the placement
save_checkpoint 4_gpl
