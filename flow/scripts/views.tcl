# Timing views, abstract and parasitics

source $::env(FLOW_DIR)/scripts/common.tcl
foreach lib [concat $::env(LIB_FILES) $::env(VIEW_MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $results/10_final.odb

# Time the routed level from the view constraints
# They leave out the drivers and derates, which the level above applies.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

# Write this corner's timing model, and the abstract with the slow one
set corner $::env(VIEW_CORNER)
set views $results/7_views
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_spef $views/$level.spef
}
