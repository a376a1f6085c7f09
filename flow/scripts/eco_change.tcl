# Functional change on the released layout

source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/eco_edits.tcl
read_corner_libraries
read_db $results/0_start.odb
read_modes
read_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Lock every start cell
# Only the cells that this stage adds may move. Filler cells come out,
# since they hold every free site, and are laid again once the new cells
# are placed. Decap cells stay.
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
set start_cells [llength [$block getInsts]]

# Size and buffer the new logic against estimated wires
# The copied cones come as synthesis maps them, unsized. Every start cell
# is dont_touch meanwhile, so only new cells change, and so is every net
# that joins start cells alone, so that buffers go in only on nets with a
# new cell's pin. A start net is routed, and its estimate here is not its
# wire: left free, the repair put two buffers in series on the trunk of
# core_rst_n, which took the path into a partition's reset pin past its
# budget in flat timing. The new cells are counted again after it, since
# it also removes some of synthesis's buffers.
proc eco_repair_new_cells {start_status} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set changed 0
    foreach iterm [$net getITerms] {
      if {![dict exists $start_status [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
    if {!$changed} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "eco: [llength $held_nets] start nets held through the repair of the new logic"
  estimate_parasitics -placement
  report_slack_by_clock $::reports/9_drt_slack_placed_before.txt
  repair_design
  repair_timing -setup -setup_margin $::eco_placed_setup_margin
  detailed_placement
  estimate_parasitics -placement
  report_slack_by_clock $::reports/9_drt_slack_placed.txt
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set before [llength $::eco_new_insts]
  set ::eco_new_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
      lappend ::eco_new_insts $inst
    }
  }
  puts "eco: the repair of the new logic took the new cells from $before to [llength $::eco_new_insts]"
}

# Bring in the changed registers' cones and sweep the old ones
set edits $::env(ECO_EDITS)
set removed {}
if {$edits ne ""} {
  source $edits
  set removed [eco_sweep]
  set empty [eco_remove_empty_nets]
  puts "eco: [llength $::eco_new_insts] cells added, [llength $removed] swept, $empty empty nets removed"
  eco_seed_all $::eco_new_insts
  if {[info exists eco_refine_rounds]} {
    eco_refine_places $::eco_new_insts $eco_refine_rounds
  }
  detailed_placement
  if {[info exists eco_repair_placed] && $eco_repair_placed} {
    eco_repair_new_cells $start_status
  }
  foreach inst $::eco_new_insts {
    $inst setPlacementStatus LOCKED
  }
}

# Give the start cells their status back
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Route the changed nets again
# The wires of a net whose pins changed or moved are taken off, so that
# the global router gives it new guides and the detailed router wires it.
foreach inst $::eco_new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      eco_touch [$iterm getNet]
    }
  }
}
set rerouted 0
foreach name [dict keys $::eco_touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
# The start database of a metal-only release was read back from DEF and
# holds no supply rules, so they are given again
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
detailed_route -output_drc $reports/9_drt_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  set violations [mend_route]
}

# Report what the change did
set summary [open $reports/9_drt_summary.txt w]
foreach line [list \
    "start cells $start_cells" \
    "cells added [llength $::eco_new_insts]" \
    "cells swept [llength $removed]" \
    "nets rerouted $rerouted" \
    "violations $violations"] {
  puts $summary $line
  puts "eco: $line"
}
close $summary
set out [open $reports/eco_swept.txt w]
puts $out [join $removed \n]
close $out
set out [open $reports/eco_rerouted.txt w]
puts $out [join [lsort [dict keys $::eco_touched_nets]] \n]
close $out

# Save the routed design for the timing ECO
save_checkpoint 9_drt
if {$violations > 0} {
  error "the ECO route left $violations violations"
}
