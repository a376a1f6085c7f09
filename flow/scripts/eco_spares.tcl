# Spare cell clusters

# Centres of the clusters: a grid over the rows, clear of macros and blocks,
# and then a centre at the logic cell farthest from any, until every logic
# cell has one within the reach
proc spare_centres {pitch_x pitch_y reach} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step_x [expr {int($pitch_x * $units)}]
  set step_y [expr {int($pitch_y * $units)}]
  set columns [expr {max(1, int(([$core xMax] - [$core xMin]) / $step_x))}]
  set rows [expr {max(1, int(([$core yMax] - [$core yMin]) / $step_y))}]
  set offset_x [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $step_x) / 2}]
  set offset_y [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($rows - 1) * $step_y) / 2}]
  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$offset_x + $column * $step_x}]
      set y [expr {$offset_y + $row * $step_y}]
      if {[spare_site_free $x $y]} {
        lappend centres [list $x $y]
      }
    }
  }
  set cells [logic_cell_places]
  while 1 {
    lassign [farthest_cell $cells $centres] distance place
    if {$distance <= $reach * $units} {
      break
    }
    lappend centres $place
  }
  return $centres
}

# Lower left corners of the logic cells
proc logic_cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
      continue
    }
    lappend places [$inst getLocation]
  }
  return $places
}

# Distance from the logic cell farthest from every centre, and its place
proc farthest_cell {places centres} {
  set worst -1
  set worst_place {}
  foreach place $places {
    lassign $place x y
    set nearest {}
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_place $place
    }
  }
  return [list $worst $worst_place]
}

# A centre must lie on a row and off every macro and block
proc spare_site_free {x y} {
  set block [ord::get_db_block]
  set on_row 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  return 1
}

# Add one cluster at a centre, every input tied and every output free
# Active-low set and reset pins are tied high, so that spare flops rest
# out of reset, and every other input low, clock pins included.
proc add_spare_cluster {prefix index centre mix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $centre x y
  set low_net [odb::dbNet_create $block ${prefix}_${index}_tie_low]
  set high_net [odb::dbNet_create $block ${prefix}_${index}_tie_high]
  set ties {}
  foreach {name net} [list TIELOx1_ASAP7_75t_R $low_net TIEHIx1_ASAP7_75t_R $high_net] {
    set tie [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${index}_[string tolower [string range $name 0 4]]]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend ties $tie
  }
  set cells $ties
  set count 0
  foreach {name copies} $mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    for {set copy 0} {$copy < $copies} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}_${index}_$count]
      incr count
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] in {SETN RESETN}} {
          $iterm connect $high_net
        } else {
          $iterm connect $low_net
        }
      }
      lappend cells $inst
    }
  }
  set tie_nets [list $low_net $high_net]
  if {[llength [$high_net getITerms]] == 1} {
    odb::dbInst_destroy [lindex $ties 1]
    odb::dbNet_destroy $high_net
    set cells [lreplace $cells 1 1]
    set tie_nets [list $low_net]
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  return $cells
}

# Write each spare with its master and place
proc write_spare_list {file prefix} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set out [open $file w]
  puts $out "# Spare cells of [$block getName]: instance, master, x and y of the lower left corner in um, orientation"
  set names {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  foreach name [lsort -dictionary $names] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient]]
  }
  close $out
}

# Largest distance from a logic cell to the nearest cluster centre, in um
proc spare_reach {centres prefix} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ${prefix}_* [$inst getName]] \
        || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
      continue
    }
    lappend places [$inst getLocation]
  }
  return [expr {[lindex [farthest_cell $places $centres] 0] / $units}]
}
