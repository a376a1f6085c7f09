# Fill, extraction and final files

source $::env(FLOW_DIR)/scripts/common.tcl
open_built_checkpoint 9_eco

# Fill the rows and join every supply pin
filler_placement $filler_masters
global_connect
check_placement
set faults [count_wiring_faults]
if {$faults > 0} {
  error "wiring check found $faults faults"
}

# Time on extracted wires at both corners
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
report_tree $reports/10_final_tree.txt
report_slack_by_clock $reports/10_final_slack.txt
report_slack_by_clock $reports/10_final_hold.txt min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/10_final_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/10_final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_final_limits.rpt
report_design_area > $reports/10_final_area.rpt

# Save the design, its DEF for sign-off and its netlist without physical cells
save_checkpoint 10_final
write_def $results/final.def
set physical {}
foreach master [[ord::get_db_block] getInsts] {
  set name [[$master getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] && $name ni $physical} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $results/final.v
