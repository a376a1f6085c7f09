# Routing of the changed nets with every other wire held

# The session reads the changed layout from its DEF. Every net but the
# changed ones becomes special, with its wires as special shapes, so that
# the router treats them as fixed and routes nothing else. Only the changed
# nets' wiring is taken from this session.
source $::env(FLOW_DIR)/scripts/common.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $results/1_change.def
set block [ord::get_db_block]

set changed {}
set in [open $results/metal_nets.txt]
foreach name [split [string trim [read $in]] "\n"] {
  dict set changed $name 1
}
close $in

# Hold every other net as special shapes
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal route: $held nets held as special wires, [dict size $changed] nets to route"

# Route the changed nets on the lower layers
set_routing_layers -signal $metal_eco_layers
global_route -congestion_report_file $reports/metal_route_overflow.rpt
detailed_route -output_drc $reports/metal_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]

# Go on from the wires while the router still closes violations
for {set call 2} {$violations > 0 && $call <= 4} {incr call} {
  puts "metal route: $violations violations, routing again (call $call)"
  detailed_route -output_drc $reports/metal_route_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
}
puts "metal route: $violations violations"
if {$violations > 0} {
  error "metal route: the router left $violations violations"
}
write_def $results/2_route_scratch.def
