# Layout tool hooks

# Extract the routed wires for the timer
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Keep a buffer on every port through later repairs
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Build the clock trees within a skew bound and a slew aim
proc build_clock_trees {max_skew max_slew args} {
  clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew {*}$args
}

# Name the drop analysis's sources for a block fed at its supply pins
proc supply_pin_sources {} {
  return {-fed_at_ports}
}

# Mend the violations that detailed routing left, and count what remains
proc mend_route {} {
  return [finish_route]
}

# Repair timing on the routed design, routing and extracting each round
# Rounds that end worse are undone. With raise_setup the rounds left after
# hold ask the worst setup paths for 2% of the period more (-level).
proc repair_routed {rounds setup_margin hold_margin rules raise_setup} {
  set options [list -rounds $rounds -setup_margin $setup_margin \
    -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_end_iter 64]]
  if {$raise_setup} {
    lappend options -level
  }
  repair_routed_timing {*}$options
}

# Count opens, shorts and dangling wires of the routed design
proc count_wiring_faults {} {
  return [check_wiring]
}
