# Global route and timing repair

source $::env(FLOW_DIR)/scripts/common.tcl
open_built_checkpoint 7_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the gcell grid
global_route -congestion_report_file $reports/8_grt_overflow.rpt -verbose
estimate_parasitics -global_routing
report_slack_by_clock $reports/8_grt_slack_before_repair.txt

# Repair on the routes, and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold {*}$grt_hold_options
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Check antennas
# ASAP7's technology LEF holds no antenna rules, so this finds nothing by
# construction and is kept for kits that have them.
check_antennas -report_file $reports/8_grt_antenna.rpt

# Report the tree and the slack at each corner
report_tree $reports/8_grt_tree.txt
report_slack_by_clock $reports/8_grt_slack.txt
report_slack_by_clock $reports/8_grt_hold.txt min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/8_grt_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/8_grt_hold_paths.rpt

# Save the design with its routes, and the routes for the congestion map
save_checkpoint 8_grt
write_def $results/8_grt.def
write_global_route_segments $results/8_grt.segments
