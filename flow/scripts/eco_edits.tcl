# Netlist edits of a functional ECO

# Every net whose pins change, so that its wires are routed again
set ::eco_touched_nets {}
set ::eco_new_insts {}

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_touch {net} {
  dict set ::eco_touched_nets [$net getName] 1
}

proc eco_find_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the design"
  }
  return $inst
}

proc eco_find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# Add a register with the clock net of its sibling
proc eco_add_register {name master_name sibling} {
  if {[[eco_block] findInst $name] ne "NULL"} {
    error "eco: the design already has an instance $name"
  }
  set inst [odb::dbInst_create [eco_block] [eco_master $master_name] $name]
  lappend ::eco_new_insts $inst
  set clock [[eco_find_iterm [eco_find_inst $sibling] CLK] getNet]
  if {$clock eq "NULL"} {
    error "eco: sibling $sibling has no clock net"
  }
  [eco_find_iterm $inst CLK] connect $clock
  eco_touch $clock
}

proc eco_add_cell {name master_name} {
  if {[[eco_block] findInst $name] ne "NULL"} {
    error "eco: the design already has an instance $name"
  }
  lappend ::eco_new_insts [odb::dbInst_create [eco_block] [eco_master $master_name] $name]
}

proc eco_add_net {name} {
  if {[[eco_block] findNet $name] ne "NULL"} {
    error "eco: the design already has a net $name"
  }
  odb::dbNet_create [eco_block] $name
}

proc eco_new_net {name} {
  set net [[eco_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no new net $name"
  }
  return $net
}

# Net of an input port, behind its port buffer where it has one
proc eco_port_net {name} {
  set bterm [[eco_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# Net on an output pin of a register, block or new register
proc eco_pin_net {name pin} {
  set net [[eco_find_iterm [eco_find_inst $name] $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [eco_block] "${name}_$pin"]
    [eco_find_iterm [eco_find_inst $name] $pin] connect $net
  }
  return $net
}

proc eco_register_net {name pin} {
  return [eco_pin_net $name $pin]
}

proc eco_connect {name pin net} {
  [eco_find_iterm [eco_find_inst $name] $pin] connect $net
  eco_touch $net
}

# Move a register's input onto the new cone, and remember the old net
set ::eco_released_nets {}
proc eco_move_endpoint {name pin net} {
  set iterm [eco_find_iterm [eco_find_inst $name] $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    eco_touch $old
    lappend ::eco_released_nets $old
  }
  $iterm connect $net
  eco_touch $net
}

# Remove the cells that drive nothing once the endpoints have moved
# A cell goes when none of its outputs reaches a pin or a port. Registers,
# blocks, tie cells of other logic and dont_touch cells stay.
proc eco_sweep {} {
  set removed {}
  set queue $::eco_released_nets
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch]} {
      continue
    }
    set used 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set other [$iterm getNet]
        if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
          set used 1
        }
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        eco_touch $input
        lappend queue $input
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  return $removed
}

# Remove the nets that the edits left with no pin
proc eco_remove_empty_nets {} {
  set count 0
  foreach name [dict keys $::eco_touched_nets] {
    set net [[eco_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::eco_touched_nets $name
      odb::dbNet_destroy $net
      incr count
    }
  }
  return $count
}

# Put each new cell where its connected cells lie, for the legalizer
# Nets of more than max_pins pins, such as clocks, do not pull, unless a
# cell has no other net to a placed cell.
proc eco_seed_places {insts {max_pins 24}} {
  foreach inst $insts {
    if {[catch {eco_seed_place $inst $max_pins}]} {
      eco_seed_place $inst 0
    }
  }
}

proc eco_seed_place {inst max_pins} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ($max_pins > 0 && [llength [$net getITerms]] > $max_pins)} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      set box [$neighbour getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

# Move each new cell to the centroid of its placed neighbours again, a
# few rounds over all of them, so that chains of new cells draw together
# rather than stay where the first round left them
proc eco_refine_places {insts rounds {max_pins 24}} {
  for {set round 0} {$round < $rounds} {incr round} {
    eco_seed_places $insts $max_pins
  }
}

# Seeding by centroid runs in rounds, since new cells feed one another
proc eco_seed_all {insts} {
  foreach inst $insts {
    $inst setPlacementStatus UNPLACED
  }
  set pending $insts
  for {set round 0} {$round < 20 && [llength $pending]} {incr round} {
    set next {}
    foreach inst $pending {
      if {[catch {eco_seed_places [list $inst]}]} {
        lappend next $inst
      }
    }
    if {[llength $next] == [llength $pending]} {
      break
    }
    set pending $next
  }
  if {[llength $pending]} {
    error "eco: [llength $pending] new cells connect to no placed cell"
  }
}
