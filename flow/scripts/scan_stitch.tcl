# Scan stitch by location

source $::env(FLOW_DIR)/scripts/common.tcl
open_checkpoint 4_gpl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band_height * $dbu)}]

# Order instances in bands from north to south, turning at each band
proc snake_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {-($y / $band)}]
    set key [expr {($row % 2 == 0) ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Find the root of the clock tree that drives a flop
# The walk passes buffers, inverters and clock gates, and stops at a
# port or at the first other cell, the clock mux.
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has an open clock pin"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$cell findITerm A]
    } else {
      return [$cell getName]
    }
  }
}

# Find or make the net on a flop's output
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Sort the scan flops by clock tree
set trees {}
foreach {root_pattern chains} $scan_trees {
  dict set trees $root_pattern {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF[HL]} $master]} {
    continue
  }
  set root [clock_root $inst]
  set found 0
  foreach {root_pattern chains} $scan_trees {
    if {[string match $root_pattern $root]} {
      dict lappend trees $root_pattern $inst
      set found 1
      break
    }
  }
  if {!$found} {
    error "[$inst getName] is clocked from $root, which no chain serves"
  }
}

# Split each tree into chains by location
# Falling-edge flops lead their chains. Each group is cut into vertical
# stripes of equal count, one a chain, and snakes through its stripe.
set chain_members {}
foreach {root_pattern chains} $scan_trees {
  set flops [dict get $trees $root_pattern]
  set falling {}
  set rising {}
  foreach inst $flops {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set count [llength $chains]
  foreach group {falling rising} {
    set by_x [lmap entry [lsort -integer -index 0 [lmap inst [set $group] {
      list [lindex [$inst getLocation] 0] $inst
    }]] {lindex $entry 1}]
    set total [llength $by_x]
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]
      set stripe [lrange $by_x $first $last]
      dict lappend chain_members [lindex $chains $index] {*}[snake_order $stripe $band]
    }
  }
}

# Keep a synchronizer's first stage off the end of every chain
foreach chain [dict keys $chain_members] {
  set members [dict get $chain_members $chain]
  set last_index [expr {[llength $members] - 1}]
  for {set index $last_index} {$index >= 0} {incr index -1} {
    if {![string match $sync_first_stage_pattern [[lindex $members $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain holds only first synchronizer stages"
  }
  if {$index != $last_index} {
    set tail [lindex $members $index]
    set members [linsert [lreplace $members $index $index] end $tail]
    dict set chain_members $chain $members
  }
}

# Stitch the chains
# The scan flops have only QN, so every stage inverts the shifted data.
# A buffer drives each scan output, in place of the tie of the netlist.
set report [open $reports/5_scan_chains.txt w]
set order [open $results/5_scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chain_members]] {
  set members [dict get $chain_members $chain]
  if {[llength $members] > $max_chain_length} {
    puts "Warning: chain $chain has [llength $members] flops, over $max_chain_length"
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $order "$chain [$inst getName] [[$inst getMaster] getName]"
  }
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  lassign [[lindex $members end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set falling_count [llength [lsearch -all -glob [lmap inst $members {[$inst getMaster] getName}] SDFL*]]
  set line [format "chain %d: %d flops (%d falling-edge first), %s to %s" $chain \
    [llength $members] $falling_count [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts $report $line
  puts $line
}
close $order
close $report

# Build the scan enable tree by location
# Leaves serve clusters of scan enable pins in snake order, and each
# level above serves clusters of the buffers below, up to the port.
set enable_net [port_net scan_en]
set sinks {}
foreach iterm [$enable_net getITerms] {
  lappend sinks $iterm
}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    lappend sinks [$inst findITerm SE]
  }
}
foreach iterm $sinks {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}
set level 0
set buffer_count 0
while {[llength $sinks] > $scan_enable_fanout} {
  set by_inst {}
  foreach iterm $sinks {
    dict lappend by_inst [$iterm getInst] $iterm
  }
  set ordered {}
  foreach inst [snake_order [dict keys $by_inst] $band] {
    lappend ordered {*}[dict get $by_inst $inst]
  }
  set next_sinks {}
  for {set first 0} {$first < [llength $ordered]} {incr first $scan_enable_fanout} {
    set group [lrange $ordered $first [expr {$first + $scan_enable_fanout - 1}]]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$buffer_count"]
    set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] "scan_en_buffer_${level}_$buffer_count"]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    lappend next_sinks [$buffer findITerm A]
    incr buffer_count
  }
  set sinks $next_sinks
  incr level
}
foreach iterm $sinks {
  $iterm connect $enable_net
}
global_connect
puts "scan enable tree: $buffer_count buffers in $level levels"

# Save the stitched design
save_checkpoint 5_stitch
