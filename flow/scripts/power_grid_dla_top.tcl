# Top power grid
# The strip's rows get rails on M1 and M2. M7 straps cross the whole die
# and take the rails through stacked vias, since straps on M5 or M6 would
# cross the partitions, which own M1 to M6. Over a partition the M7 straps
# land on its M6 supply pins. The M8 and M9 mesh above carries the supply
# from the bump points, and its M9 straps are the top's supply pins.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, landing straps and the mesh
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $landing_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# Space the stack's cuts as the kit's V6 rule asks, wider than pdngen's own
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts as the kit's rules ask, wider than pdngen's own
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition landing pads
# Space the V6 cuts as the kit's rules ask, here too
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAM supply pins on M4, joined by M5 and M6 straps over each SRAM
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo $macro_halo
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_strap_pitch -offset 0.3
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch $sram_cross_strap_pitch -offset 0.513
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
pdngen
