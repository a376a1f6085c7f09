# Partition views

source $::env(FLOW_DIR)/scripts/common.tcl
read_libraries
read_db $results/6_dpl.odb

# Time from the view constraints
# They leave out the drivers and derates, which the top applies itself.
read_sdc $::env(VIEW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Write this corner's timing model, and the abstract with the slow one
set corner $::env(VIEW_CORNER)
set views $results/7_views
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
