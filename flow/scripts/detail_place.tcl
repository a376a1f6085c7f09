# Detailed placement and placed timing

source $::env(FLOW_DIR)/scripts/common.tcl
open_checkpoint 5_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the scan inputs
# The chains reached these ports only after global placement, where the
# other ports got their buffers.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {![llength $loads]} {
    continue
  }
  set first_load [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first_load getName]]} {
    continue
  }
  set port_name [regsub -all {\W} [$bterm getName] _]
  insert_buffer -buffer_cell $scan_in_buffer -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name ${port_name}_buffer -net_name ${port_name}_buffered
}

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Time at the slow corner with 5% on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
estimate_parasitics -placement
report_slack_by_clock $reports/6_dpl_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/6_dpl_setup_paths.rpt
report_design_area > $reports/6_dpl_area.rpt

# Save the placed design, its DEF and its netlist
save_checkpoint 6_dpl
write_def $results/6_dpl.def
write_verilog -remove_cells $tap_cell $results/6_dpl.v
