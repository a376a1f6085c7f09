# Synthesis of one level

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, cells first and macros last
# The first library sets the time unit (ps), and the SRAM's is in ns.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)
read_lef -tech $::env(TECH_LEF)

# Keep every register as written, never its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set rtl_options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl -top $design {*}$rtl_options {*}$::env(RTL_FILES)
link_design $design

# Constrain with every clock
set sdc_options {}
foreach folder [concat [file dirname $::env(SDC_FILE)] $::env(SDC_READ_DIRS)] {
  lappend sdc_options -read_dir [file normalize $folder]
}
read_sdc {*}$sdc_options $::env(SDC_FILE)

# Build, keeping the inner stages for the equivalence check
synthesize -stages $results/1_synth_stages

# Report size and estimated timing
report_design_area > $reports/1_synth_area.rpt
report_cell_usage -flat > $reports/1_synth_cells.rpt
report_estimate > $reports/1_synth_estimate.rpt
report_checks -path_count 20 > $reports/1_synth_timing.rpt
set cells [get_cells *]
set flops [all_registers -cells]
set slvt 0
foreach cell $cells {
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
    incr slvt
  }
}
set summary [open $reports/1_synth_summary.txt w]
puts $summary "cells [llength $cells]"
puts $summary "registers [llength $flops]"
puts $summary "slvt_cells $slvt"
close $summary
puts "cells [llength $cells], registers [llength $flops], SLVT $slvt"

# Write the netlist
write_netlist $results/1_synth.v
