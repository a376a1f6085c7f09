# Timing ECO on the routed design

source $::env(FLOW_DIR)/scripts/common.tcl
open_built_checkpoint 9_drt
set_routing_layers -signal $signal_layers -clock $clock_layers

# Count logic cells and signal wire
proc logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(TAPCELL|DECAP|FILLER)} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc signal_wire_um {} {
  set length 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  return [expr {$length / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

set cells_before [logic_cells]
set wire_before [signal_wire_um]

# Hold every cell in place where a level asks for it
# An ECO of a released layout keeps its cells where they are, so that only
# the cells that the rounds add may move.
# Tie cells are held as dont_touch too, or a round that cannot move a held
# tie cell to its pin gives the pin a new tie cell and leaves the old one
# without a load, as it did at 221 SRAM pins in a trial.
set held_status {}
set held_ties {}
if {[info exists eco_hold_cells] && $eco_hold_cells} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced] && ![$inst isFixed]} {
      dict set held_status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
      if {[string match TIE* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend held_ties [$inst getName]
        $inst setDoNotTouch 1
      }
    }
  }
}

# Fill the rows before the repair
# A repair round re-lays fill around the cells that it adds, with the
# masters of the filler cells already in the rows. After routing those are
# only the decap cells, 6 to 22 sites wide, so the odd or narrow remainder
# beside a new buffer cannot be filled, and the round is undone.
# With the 1- and 2-site fillers in place every remainder can be filled.
filler_placement $filler_masters

# Time the routed wires as sign-off extracts them
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_for_timing $rules
report_slack_by_clock $reports/9_eco_slack_before.txt
report_slack_by_clock $reports/9_eco_hold_before.txt min

# Repair what still fails, routing and extracting each round again
# Rounds that end worse are taken back, so a design that needs no repair
# keeps its cells and wires.
repair_routed $eco_rounds $setup_margin $eco_hold_margin $rules $eco_raise_setup
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "the ECO route left $violations violations"
}

# Remove tie cells that drive nothing
# A repair round can leave a tie cell behind once it has given its pins to
# new tie cells. Held cells stay.
set idle_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]
      || [dict exists $held_status [$inst getName]]} {
    continue
  }
  set driving 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driving 1
    }
  }
  if {!$driving} {
    odb::dbInst_destroy $inst
    incr idle_ties
  }
}

# Give the held cells their status back
foreach {name status} $held_status {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
foreach name $held_ties {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}

# Report the slack after the ECO
extract_for_timing $rules
report_slack_by_clock $reports/9_eco_slack.txt
report_slack_by_clock $reports/9_eco_hold.txt min

# Report what the ECO changed
set summary [open $reports/9_eco_summary.txt w]
foreach line [list \
    "hold aim $eco_hold_margin ps" \
    "logic cells [logic_cells] (from $cells_before)" \
    [format "signal wire %.1f um (from %.1f um)" [signal_wire_um] $wire_before] \
    "router violations $violations" \
    "idle tie cells removed $idle_ties"] {
  puts $summary $line
  puts "eco: $line"
}
close $summary

# Save the repaired design
save_checkpoint 9_eco
