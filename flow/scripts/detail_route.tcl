# Detailed route

source $::env(FLOW_DIR)/scripts/common.tcl
open_built_checkpoint 8_grt
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -global_routing

# Stop short of a route that timing would throw away
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < -$route_slack_floor} {
  error "setup slack $worst ps at global route is below -$route_slack_floor ps"
}

# Insert decap where the grid sags most
# The kit gives its decap cells no capacitance, so each counts by its
# width in sites, and the target is a share of the free sites.
# A top is fed at its bump points, a partition at its supply pins.
if {[info exists bump_pitch]} {
  source $::env(FLOW_DIR)/scripts/bumps.tcl
  set source_options [list -vsrc $results/bumps_VDD.vsrc]
} else {
  set source_options [supply_pin_sources]
}
analyze_power_grid -net VDD {*}$source_options
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free_sites 0
foreach row [$block getRows] {
  incr free_sites [$row getSiteCount]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set free_sites [expr {$free_sites - [[$inst getMaster] getWidth] / $site_width}]
  }
}
set decap_cells {}
foreach name $decap_masters {
  set master [[ord::get_db] findMaster $name]
  lappend decap_cells $name [expr {[$master getWidth] / $site_width}]
}
insert_decap -target_cap [expr {int($decap_share * $free_sites)}] -cells $decap_cells -net VDD
global_connect
check_placement

# Route
detailed_route -output_drc $reports/9_drt_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"

# Mend what the route left
if {$violations > 0} {
  set violations [mend_route]
  puts "after mending: $violations violations"
}
set report [open $reports/9_drt_summary.txt w]
puts $report "violations $violations"
close $report

# Save the routed design
save_checkpoint 9_drt
if {$violations > 0} {
  error "detailed route left $violations violations"
}
