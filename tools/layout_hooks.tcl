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
# With -raise_setup 1 the rounds that the repair leaves ask the worst setup
# paths for 2% of the period more (-level).
proc repair_routed {args} {
  set index [lsearch -exact $args -raise_setup]
  if {$index >= 0} {
    set raise [lindex $args $index+1]
    set args [lreplace $args $index $index+1]
    if {$raise} {
      lappend args -level
    }
  }
  repair_routed_timing {*}$args
}
