# Floorplan and scan check

set level $::env(LEVEL)
set def_file [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : "build/$level/6_dpl.def"}]
set settings_file [expr {[info exists ::env(SETTINGS_FILE)] ? $::env(SETTINGS_FILE) : "flow/$level.tcl"}]
set limits_file [expr {[info exists ::env(LIMITS_FILE)] ? $::env(LIMITS_FILE) : "signoff/$level.limits.toml"}]
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set partition_master dla_link
set sram_master fakeregfile_128x64
set utilization_target 0.58
set utilization_tolerance 0.03
# The target holds for the placed design. A routed one carries the tree,
# repair buffers and spares on top, and is checked for the rest.
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
set spare_pattern spare_*
set max_channel_um 12.0
set max_chain_flops 1100
# The plan's chains: in the partition by number, at the top by count
set link_chain_trees {0 rx 1 rx 2 rx 3 rx 4 rx 5 core}
set top_tree_chains {core 5 hclk 1}
# core_clk may sit this share of the south edge away from its middle
set middle_tolerance 0.05

set failed_checks {}
set check_count 0

# Print one check with its figure and at most 20 of its failed items
proc report {name items figure} {
  incr ::check_count
  if {[llength $items] == 0} {
    puts "PASS $name: $figure"
    return
  }
  lappend ::failed_checks $name
  puts "FAIL $name: $figure"
  foreach item [lrange $items 0 19] {
    puts "  $name: $item"
  }
  if {[llength $items] > 20} {
    puts "  $name: [expr {[llength $items] - 20}] more"
  }
}

proc finish {} {
  set failed [llength $::failed_checks]
  if {$failed == 0} {
    puts "floorplan check $::level: PASS, $::check_count checks"
    exit 0
  }
  puts "floorplan check $::level: FAIL, $failed of $::check_count checks failed ([join $::failed_checks {, }])"
  exit 1
}

proc give_up {message} {
  puts "FAIL read: $message"
  puts "floorplan check $::level: FAIL, the check could not run"
  exit 1
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc um {value} {
  return [format %.3f [microns $value]]
}

# Read the kit, the macros and the placed design
if {$level ni {dla_link dla_top}} {
  give_up "unknown level $level"
}
foreach file [concat $def_file $settings_file $limits_file $macro_lefs] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
if {[catch {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $def_file
} message]} {
  give_up $message
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$def_file holds no design"
}
if {[$block getName] ne $level} {
  give_up "$def_file holds design [$block getName], not $level"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "floorplan check $level: $def_file, die [um [$die dx]] x [um [$die dy]] um"

# Read the flow's settings without running the flow
# The settings name the level's results folder, as the flow's scripts set it
set settings [interp create]
$settings eval [list set results build/$level]
if {[catch {$settings eval [list source $settings_file]} message]} {
  give_up "$settings_file: $message"
}
proc setting {name} {
  if {[catch {$::settings eval [list set $name]} value]} {
    return {}
  }
  return $value
}

# Read one key of one table of the locked limits
proc limit {table key} {
  set current {}
  set channel [open $::limits_file]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> name]} {
      set current $name
    } elseif {$current eq $table && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> value]} {
      return $value
    }
  }
  return {}
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]} $master_name]
}

proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|INV|CKINV|HB)} $master_name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc is_partition {inst} {
  return [expr {[[$inst getMaster] getName] eq $::partition_master}]
}

# Utilization of the partition
# Rule: cell area without taps, fill and decaps over the rows' bounding box less macros, 0.58 +/- 0.03
if {$level eq "dla_link"} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
  set items {}
  if {$core_area <= 0} {
    lappend items "core area is empty"
    set utilization 0.0
  } else {
    set utilization [expr {$cell_area / $core_area}]
  }
  set low [expr {$utilization_target - $utilization_tolerance}]
  set high [expr {$utilization_target + $utilization_tolerance}]
  if {$routed} {
    puts [format "NOTE utilization: %.3f (%.1f um2 of cells over %.1f um2 of core), not judged on a routed layout" \
      $utilization $cell_area $core_area]
  } else {
    if {$utilization < $low - 1e-9 || $utilization > $high + 1e-9} {
      lappend items [format "utilization %.3f outside %.2f to %.2f" $utilization $low $high]
    }
    report utilization $items [format "%.3f (%.1f um2 of cells over %.1f um2 of core, %.2f to %.2f)" \
      $utilization $cell_area $core_area $low $high]
  }
}

# Keep-outs
# Every macro lies inside the core and clear of the others, standard
# cells stay off the macros, and neighbouring partitions leave a channel
# of at most 12 um.
set macros {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[is_partition $inst]} {
      lappend partitions $inst
    }
  }
}
set items {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend items "[$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend items "[$inst getName] ([um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]) leaves the core\
      ([um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]])"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend items "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
set macro_boxes [lmap macro $macros {
  set b [$macro getBBox]
  list [$b xMin] [$b yMin] [$b xMax] [$b yMax] [$macro getName]
}]
set covered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set a [$inst getBBox]
  lassign [list [$a xMin] [$a yMin] [$a xMax] [$a yMax]] x0 y0 x1 y1
  foreach box $macro_boxes {
    lassign $box u0 v0 u1 v1 macro_name
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      incr covered
      if {$covered <= 5} {
        lappend items "cell [$inst getName] lies on $macro_name"
      }
    }
  }
}
if {$covered > 5} {
  lappend items "[expr {$covered - 5}] more cells lie on macros"
}
set widest {}
if {$level eq "dla_top"} {
  if {[llength $partitions] < 2} {
    lappend items "found [llength $partitions] partitions, so no channel to measure"
  }
  set by_x [lsort -integer -index 0 [lmap inst $partitions {list [[$inst getBBox] xMin] $inst}]]
  for {set index 1} {$index < [llength $by_x]} {incr index} {
    set west [lindex $by_x [expr {$index - 1}] 1]
    set east [lindex $by_x $index 1]
    set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$widest eq "" || $channel > $widest} {
      set widest $channel
    }
    if {$channel > $max_channel_um + 1e-9} {
      lappend items [format "channel between %s and %s is %.3f um, over %.1f um" \
        [$west getName] [$east getName] $channel $max_channel_um]
    }
  }
}
set figure "[llength $macros] macros"
if {$widest ne ""} {
  set figure [format "%s, widest channel %.3f um (at most %.1f um)" $figure $widest $max_channel_um]
}
report keep-outs $items $figure

# Pin sides
proc pin_edge {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return unplaced
  }
  set box [$bterm getBBox]
  set edges {}
  if {[$box yMax] == [$::die yMax]} {
    lappend edges north
  }
  if {[$box yMin] == [$::die yMin]} {
    lappend edges south
  }
  if {[$box xMin] == [$::die xMin]} {
    lappend edges west
  }
  if {[$box xMax] == [$::die xMax]} {
    lappend edges east
  }
  if {[llength $edges] == 0} {
    return inside
  }
  if {[llength $edges] > 1} {
    return [join $edges +]
  }
  return $edges
}

proc port_base {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}

# Find the partition that a port reaches through buffers
proc port_partition {bterm} {
  set nets [list [$bterm getNet]]
  set seen {}
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_partition $inst]} {
          return $inst
        }
        if {[$iterm isInputSignal] && [is_buffer [[$inst getMaster] getName]]} {
          lappend next [output_net $inst]
        }
      }
    }
    set nets $next
  }
  return {}
}

set west_ports {
  hclk hresetn core_rst_n rx_rst_n sync_in
  hsel haddr htrans hwrite hsize hwdata hready hrdata hreadyout hresp irq
  scan_clk scan_mode scan_en scan_in scan_out
}
set items {}
set counts {north 0 south 0 west 0 east 0}
set lane_x {}
set link_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set base [port_base $name]
  set edge [pin_edge $bterm]
  set box [$bterm getBBox]
  set link {}
  if {$level eq "dla_link"} {
    set want [expr {$base in {rx_full_clk rx_half_clk lane_data} ? "north" : "south"}]
    if {$base eq "lane_data" && [regexp {\[(\d+)\]$} $name -> bit]} {
      dict lappend lane_x [expr {$bit / 32}] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  } elseif {[regexp {^(rx_full_clk|rx_half_clk|phy_data|mesh_data|mesh_valid|mesh_start)_(\d+)$} $base -> kind link]} {
    set want north
    dict lappend link_pins $link $bterm
  } elseif {$base in $west_ports} {
    set want west
  } elseif {$base eq "core_clk"} {
    set want south
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle)}]
    set allowed [expr {$middle_tolerance * [$die dx]}]
    set core_clk_offset [microns $offset]
    if {$offset > $allowed} {
      lappend items [format "core_clk is %.3f um from the middle of the south edge, over %.3f um" \
        [microns $offset] [microns $allowed]]
    }
  } else {
    lappend items "$name has no edge assigned"
    continue
  }
  if {[dict exists $counts $edge]} {
    dict incr counts $edge
  }
  if {$edge eq "unplaced"} {
    lappend items "$name is not placed"
  } elseif {$edge eq "inside"} {
    lappend items "$name lies inside the die, off the $want edge"
  } elseif {$edge ne $want} {
    lappend items "$name is on the $edge edge, not $want"
  }
}
set figure "[dict get $counts north] north, [dict get $counts south] south, [dict get $counts west] west, [dict get $counts east] east"
if {$level eq "dla_link"} {
  foreach port {rx_full_clk rx_half_clk core_clk} {
    if {[$block findBTerm $port] eq "NULL"} {
      lappend items "no port $port"
    }
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    if {![dict exists $lane_x $lane]} {
      lappend items "no lane_data bits of lane $lane"
    }
  }
  for {set lane 1} {$lane < 4} {incr lane} {
    set previous [expr {$lane - 1}]
    if {![dict exists $lane_x $lane] || ![dict exists $lane_x $previous]} {
      continue
    }
    set west_end [tcl::mathfunc::max {*}[dict get $lane_x $previous]]
    set east_start [tcl::mathfunc::min {*}[dict get $lane_x $lane]]
    if {$west_end >= $east_start} {
      lappend items "lane $previous reaches x [um $west_end], east of lane $lane at x [um $east_start]"
    }
  }
  append figure ", lanes 0 to 3 west to east"
} else {
  if {[$block findBTerm core_clk] eq "NULL"} {
    lappend items "no port core_clk"
  } else {
    append figure [format ", core_clk %.3f um from the middle" $core_clk_offset]
  }
  set link_count 0
  foreach link [lsort -integer [dict keys $link_pins]] {
    set clock_port [$block findBTerm rx_full_clk_$link]
    set partition [expr {$clock_port eq "NULL" ? "" : [port_partition $clock_port]}]
    if {$partition eq ""} {
      lappend items "link $link: rx_full_clk_$link reaches no partition"
      continue
    }
    incr link_count
    set span [$partition getBBox]
    foreach bterm [dict get $link_pins $link] {
      set box [$bterm getBBox]
      if {[$box xMin] < [$span xMin] || [$box xMax] > [$span xMax]} {
        lappend items "[$bterm getName] at x [um [$box xMin]] lies outside [$partition getName]\
          (x [um [$span xMin]] to [um [$span xMax]])"
      }
    }
  }
  append figure ", $link_count links over their partitions"
}
report "pin sides" $items $figure

# Macro orientation
set items {}
set orientations {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  dict lappend orientations $master $orient
  if {$master eq $sram_master} {
    if {$orient ni {R0 MY}} {
      lappend items "[$inst getName] is $orient, not R0 or MY"
    }
  } elseif {$master eq $partition_master} {
    if {$orient ne "R0"} {
      lappend items "[$inst getName] is $orient, not R0"
    }
  } else {
    lappend items "[$inst getName] is a $master, which has no orientation rule"
  }
}
set figure {}
dict for {master list} $orientations {
  set tally {}
  foreach orient $list {
    dict incr tally $orient
  }
  lappend figure "$master [join [lmap {orient count} $tally {string cat $count " " $orient}] {, }]"
}
report "macro orientation" $items [expr {$figure eq "" ? "no macros" : [join $figure {; }]}]

# Scan chains
# A chain runs from scan_in[i] through SI and QN of scan flops, through
# buffers and inverters, and at the top through a partition's own
# chain from its scan_in[k] to its scan_out[k], to scan_out[i].
proc scan_sinks {start} {
  set found {}
  set nets [list $start]
  set seen [dict create $start 1]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [port_base [$bterm getName]] eq "scan_out"} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $master] && $pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[is_partition $inst] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          lappend found [list partition $inst $index]
        } elseif {[is_buffer $master]} {
          set next [output_net $inst]
          if {$next ne "NULL" && ![dict exists $seen $next]} {
            dict set seen $next 1
            lappend next_nets $next
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

proc describe {step} {
  switch [lindex $step 0] {
    port {return "port [lindex $step 1]"}
    flop {return [[lindex $step 1] getName]}
    partition {return "[[lindex $step 1] getName] chain [lindex $step 2]"}
  }
}

set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chain_ports $index
  }
}
set chain_ports [lsort -integer $chain_ports]
set trace_items {}
set chains {}
set on_chain {}
set segments {}
foreach index $chain_ports {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous "scan_in\[$index\]"
  set steps {}
  set closed 0
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} {
      lappend trace_items "chain $index is cut after $previous"
      break
    }
    if {[llength $sinks] > 1} {
      lappend trace_items "chain $index forks after $previous into [join [lmap step $sinks {describe $step}] {, }]"
      break
    }
    set step [lindex $sinks 0]
    lassign $step kind target part
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        lappend trace_items "chain $index ends at $target"
      } else {
        set closed 1
      }
      break
    }
    if {$kind eq "flop"} {
      set name [$target getName]
      if {[dict exists $on_chain $name]} {
        lappend trace_items "chain $index reaches $name a second time, first on chain [dict get $on_chain $name]"
        break
      }
      dict set on_chain $name $index
      lappend steps $step
      set net [output_net $target]
      set previous $name
      if {$net eq "NULL"} {
        lappend trace_items "chain $index stops at $name, whose QN is open"
      }
      continue
    }
    set key "[$target getName] $part"
    if {[dict exists $segments $key]} {
      lappend trace_items "chain $index enters [$target getName] chain $part a second time"
      break
    }
    dict set segments $key $index
    lappend steps $step
    set out [$target findITerm "scan_out\[$part\]"]
    set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
    set previous [describe $step]
    if {$net eq "NULL"} {
      lappend trace_items "chain $index stops at $previous, whose scan_out is open"
    }
  }
  dict set chains $index [list $closed $steps]
}

# Hold every scan flop and every partition chain to exactly one chain
# Spare scan flops, whose inputs are tied until a fix needs them, are left
# out and counted.
set scan_flop_count 0
set spare_scan_flops 0
set missing {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]]} {
    if {[string match $spare_pattern [$inst getName]]} {
      incr spare_scan_flops
      continue
    }
    incr scan_flop_count
    if {![dict exists $on_chain [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
}
if {[llength $missing] > 0} {
  lappend trace_items "[llength $missing] scan flops on no chain, such as [join [lrange $missing 0 2] {, }]"
}
foreach inst $partitions {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$mterm getName] -> part] && ![dict exists $segments "[$inst getName] $part"]} {
      lappend trace_items "[$inst getName] chain $part is on no chain of the top"
    }
  }
}
if {[llength $chain_ports] == 0} {
  lappend trace_items "no scan_in ports"
}
report "scan chains traced" $trace_items \
  "[llength $chain_ports] chains, [dict size $on_chain] of $scan_flop_count scan flops, [dict size $segments] partition chains, $spare_scan_flops spare scan flops left out"

# Chain length
set items {}
set longest 0
dict for {index chain} $chains {
  set flops [llength [lsearch -all -index 0 [lindex $chain 1] flop]]
  set longest [expr {max($longest, $flops)}]
  if {$flops > $max_chain_flops} {
    lappend items "chain $index has $flops flops, over $max_chain_flops"
  }
}
report "chain length" $items "longest $longest flops (at most $max_chain_flops)"

# Clock tree of each flop
# The walk from a flop's CLK passes buffers, inverters and clock gates
# to a port or to the first other cell, the clock mux. The tree is named
# by the clock ports in that cell's combinational fan-in, scan_clk aside.
set net_roots {}
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  set walked {}
  set root {}
  for {set step 0} {$step < 100} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[dict exists $::net_roots $net]} {
      set root [dict get $::net_roots $net]
      break
    }
    lappend walked $net
    set port {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set root [list port $port]
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[is_buffer $master]} {
      set iterm [$cell findITerm A]
    } else {
      set root [list cell $cell]
      break
    }
  }
  foreach net $walked {
    dict set ::net_roots $net $root
  }
  return $root
}

proc fanin_ports {cell} {
  set ports {}
  set queue [list $cell]
  set seen [dict create [$cell getName] 1]
  while {[llength $queue] > 0 && [dict size $seen] < 500} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend ports [$bterm getName]
        }
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $seen [$source getName]] || [is_sequential [$source getMaster]]} {
        continue
      }
      dict set seen [$source getName] 1
      lappend queue $source
    }
  }
  return [lsort -unique $ports]
}

proc tree_name {ports} {
  set trees {}
  foreach port $ports {
    if {[regexp {^rx_(full|half)_clk} $port]} {
      lappend trees rx
    } elseif {$port eq "core_clk"} {
      lappend trees core
    } elseif {$port eq "hclk"} {
      lappend trees hclk
    }
  }
  set trees [lsort -unique $trees]
  if {[llength $trees] == 1} {
    return $trees
  }
  if {[llength $trees] == 0} {
    return "unknown ([join $ports { }])"
  }
  return "mixed ([join $ports { }])"
}

set root_trees {}
proc flop_tree {inst} {
  set root [clock_root $inst]
  if {$root eq ""} {
    return "open clock"
  }
  lassign $root kind target
  if {$kind eq "port"} {
    dict set ::root_trees $target [tree_name [list $target]]
    return [dict get $::root_trees $target]
  }
  set key [$target getName]
  if {![dict exists $::root_trees $key]} {
    dict set ::root_trees $key [tree_name [fanin_ports $target]]
  }
  return [dict get $::root_trees $key]
}

# Chains by clock tree
# In the partition chains 0 to 4 run on the rx tree and chain 5 on the
# core tree. At the top each of its own chains keeps to one tree, five
# on the core tree and one on hclk, and a chain that passes a partition
# holds no flops of the top.
set items {}
set tree_chains {}
dict for {index chain} $chains {
  set tally {}
  set has_partition 0
  foreach step [lindex $chain 1] {
    if {[lindex $step 0] eq "partition"} {
      set has_partition 1
      continue
    }
    dict incr tally [flop_tree [lindex $step 1]]
  }
  set trees [dict keys $tally]
  if {$has_partition} {
    if {[llength $trees] > 0} {
      lappend items "chain $index passes a partition and holds [join [lmap {tree count} $tally {string cat $count " " $tree}] {, }] flops of the top"
    }
    continue
  }
  if {[llength $trees] == 0} {
    continue
  }
  if {$level eq "dla_link" && ![dict exists $link_chain_trees $index]} {
    dict for {tree count} $tally {
      dict lappend tree_chains $tree $index
    }
    continue
  } elseif {$level eq "dla_link"} {
    set want [dict get $link_chain_trees $index]
    dict for {tree count} $tally {
      if {$tree ne $want} {
        lappend items "chain $index has $count of its flops on the $tree tree, not the $want tree"
      }
    }
  } elseif {[llength $trees] > 1} {
    lappend items "chain $index mixes trees: [join [lmap {tree count} $tally {string cat $count " " $tree}] {, }]"
  }
  if {[llength $trees] == 1} {
    dict lappend tree_chains [lindex $trees 0] $index
  }
}
if {$level eq "dla_link" && $chain_ports ne [dict keys $link_chain_trees]} {
  lappend items "chains [join $chain_ports { }] in the partition, not [join [dict keys $link_chain_trees] { }]"
}
if {$level eq "dla_top"} {
  foreach {tree want} $top_tree_chains {
    set have [expr {[dict exists $tree_chains $tree] ? [llength [dict get $tree_chains $tree]] : 0}]
    if {$have != $want} {
      lappend items "$have chains on the $tree tree, not $want"
    }
  }
}
set figure [lmap {tree list} $tree_chains {string cat $tree " tree: chains " [join $list { }]}]
lappend figure "roots [join [lmap {root tree} $root_trees {string cat $root " " $tree}] {, }]"
report "chain clock trees" $items [join $figure {; }]

# Falling-edge flops ahead of every rising-edge flop
set items {}
set falling_total 0
set late_chains 0
dict for {index chain} $chains {
  set rising_seen {}
  foreach step [lindex $chain 1] {
    if {[lindex $step 0] ne "flop"} {
      continue
    }
    set inst [lindex $step 1]
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      incr falling_total
      if {$rising_seen ne ""} {
        lappend items "chain $index: falling-edge [$inst getName] follows rising-edge $rising_seen"
        incr late_chains
        break
      }
    } elseif {$rising_seen eq ""} {
      set rising_seen [$inst getName]
    }
  }
}
report "falling-edge order" $items "$falling_total falling-edge flops, $late_chains chains with one behind a rising-edge flop"

# Chain ends
# Rule: the last flop before scan_out is neither the meta register (the
# first stage of dla_sync_bit, the only register of that name) nor a
# u_first cell (the first stage of a reset synchronizer).
set items {}
set ends 0
dict for {index chain} $chains {
  set last [lindex $chain 1 end]
  if {[lindex $last 0] ne "flop" || ![lindex $chain 0]} {
    continue
  }
  incr ends
  set name [[lindex $last 1] getName]
  if {[regexp {(^|\.)(meta|u_first)(\$|\.|$)} $name]} {
    lappend items "chain $index ends on synchronizer first stage $name"
  }
}
report "chain ends" $items "$ends chain ends checked"

# Routing layers
# The flow's layer ranges and supply pins against the locked limits.
set items {}
set top_layer [limit routing top_layer]
set supply_layer [limit routing top_supply_layer]
if {$top_layer eq "" || $supply_layer eq ""} {
  lappend items "$limits_file gives no routing top_layer or top_supply_layer"
}
set signal_layers [setting signal_layers]
set clock_layers [setting clock_layers]
set supply_pin_layer [setting supply_pin_layer]
foreach {name value} [list signal_layers $signal_layers clock_layers $clock_layers supply_pin_layer $supply_pin_layer] {
  if {$value eq ""} {
    lappend items "$settings_file sets no $name"
  }
}
set top_level [layer_level $top_layer]
set signal_top [lindex [split $signal_layers -] end]
set clock_top [lindex [split $clock_layers -] end]
if {$signal_top ne $top_layer} {
  lappend items "signal layers $signal_layers end at $signal_top, not $top_layer"
}
if {[layer_level $clock_top] < 0 || [layer_level $clock_top] > $top_level} {
  lappend items "clock layers $clock_layers reach above $top_layer"
}
if {$supply_pin_layer ne $supply_layer} {
  lappend items "supply pins are set on $supply_pin_layer, not $supply_layer"
}

# Check the pins and supply wires of the placed design
set supply_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        incr supply_pins
        if {$layer ne $supply_layer} {
          lappend items "supply pin [$bterm getName] has a shape on $layer, not $supply_layer"
        }
      } elseif {[layer_level $layer] > $top_level} {
        lappend items "pin [$bterm getName] is on $layer, above $top_layer"
      }
    }
  }
}
if {$supply_pins == 0} {
  lappend items "no supply pins"
}
set supply_level [layer_level $supply_layer]
set high_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$wire getTechLayer] getName]
      }
      if {[layer_level $layer] > $supply_level} {
        incr high_wires
        if {$high_wires == 1} {
          lappend items "[$net getName] has wires on $layer, above $supply_layer"
        }
      }
    }
  }
}
report "routing layers" $items \
  "signal $signal_layers, clock $clock_layers, supply pins on $supply_pin_layer (limits: top $top_layer, supply $supply_layer)"

finish
