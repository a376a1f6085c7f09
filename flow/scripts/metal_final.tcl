# Final files of the metal-only ECO

source $::env(FLOW_DIR)/scripts/common.tcl
read_corner_libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $results/2_route.def
read_modes
read_wire_values

# Check the wiring and the cells against the start
set faults [count_wiring_faults]
if {$faults > 0} {
  error "wiring check found $faults faults"
}
check_placement

# Time on extracted wires at both corners
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
report_slack_by_clock $reports/10_final_slack.txt
report_slack_by_clock $reports/10_final_hold.txt min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/10_final_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/10_final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_final_limits.rpt

# Report the paths through the spare cells that the fix uses
set used {}
set in [open $::env(METAL_SPARES)]
while {[gets $in line] >= 0} {
  if {[lindex $line 0] eq "used"} {
    lappend used [lindex $line 1]
  }
}
close $in
file delete $reports/10_final_fix_paths.rpt
foreach name $used {
  foreach delay {max min} {
    report_checks -through [get_pins $name/Y] -path_delay $delay -format full_clock_expanded \
      -fields {slew cap fanout} >> $reports/10_final_fix_paths.rpt
  }
}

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
