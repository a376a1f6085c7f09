# Layout tool hooks

# Mend the violations that detailed routing left, and count what remains
proc mend_route {} {
  return [finish_route]
}

# Count opens, shorts and dangling wires of the routed design
proc count_wiring_faults {} {
  return [check_wiring]
}

# Repair timing on the routed design, routing and extracting each round
proc repair_routed {args} {
  repair_routed_timing {*}$args
}
