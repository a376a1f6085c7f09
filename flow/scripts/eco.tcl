# Timing ECO on the routed design

source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(LAYOUT_HOOKS)
open_built_checkpoint 9_drt
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed wires as sign-off extracts them
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_slack_by_clock $reports/9_eco_slack_before.txt
report_slack_by_clock $reports/9_eco_hold_before.txt min

# Repair what still fails, routing and extracting each round again
# Rounds that end worse are taken back, so a clean design comes through
# unchanged.
repair_routed -rounds $eco_rounds -setup_margin $setup_margin \
  -hold_margin $eco_hold_margin -extract_args [list -ext_model_file $rules] \
  -route_args [list -droute_end_iter 64]
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "the ECO route left $violations violations"
}

# Report the slack after the ECO
extract_parasitics -ext_model_file $rules -for_timing
report_slack_by_clock $reports/9_eco_slack.txt
report_slack_by_clock $reports/9_eco_hold.txt min

# Save the repaired design
save_checkpoint 9_eco
