# Clock tree and timing repair

source $::env(FLOW_DIR)/scripts/common.tcl
read_corner_libraries
read_db $results/6_dpl.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Take the SRAM clock pins off their nets
# The tree builder would give the SRAMs a macro tree of their own, apart
# from the registers that talk to them, so they join the register tree
# once it is built.
set block [ord::get_db_block]
set held_clock_pins {}
if {[info exists sram_master]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    foreach name $sram_clock_pins {
      set iterm [$inst findITerm $name]
      dict lappend held_clock_pins [$inst getName] $iterm
      $iterm disconnect
    }
  }
}

# Delay a tree's root to meet another tree
# In scan shift one clock runs every tree, and the paths between trees
# meet hold only when the trees arrive together. Buffers ahead of the
# early tree's root, at a port or behind a root mux's output, make up the
# difference at the slow corner, and stay as they are. Where a scan tree
# feeds the root, the delay goes in before the trees are built, so that
# the scan tree is balanced against it.
proc root_net {root} {
  set bterm [$::block findBTerm $root]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  lassign [split $root /] inst_name pin_name
  return [[[$::block findInst $inst_name] findITerm $pin_name] getNet]
}

proc delay_root {root count} {
  set prefix [regsub -all {\W} [lindex [split $root /] 0] _]
  for {set added 0} {$added < $count} {incr added} {
    set net [root_net $root]
    set buffer [insert_buffer -buffer_cell $::root_delay_cell -net [get_nets [$net getName]] \
      -buffer_name ${prefix}_delay -net_name ${prefix}_delay]
    set_dont_touch $buffer
  }
}

if {[info exists root_delay] && $root_delay_before_tree > 0} {
  delay_root [lindex $root_delay 0] $root_delay_before_tree
  detailed_placement
}

# Build the trees
build_clock_trees $cts_max_skew $cts_max_slew {*}$cts_options

# Hang the SRAMs on the register tree
# Each SRAM joins the tree of the nearest register of its own delay line,
# some levels above that register's leaf, through a buffer of its own
# that keeps the SRAM's clock load off the tree. The SRAM then clocks
# early: its inputs meet their long hold time with fewer buffers, and its
# read data gains what its write data loses.
set sram_count 0
dict for {name iterms} $held_clock_pins {
  set sram [$block findInst $name]
  set owner [lindex [split $name .] 0]
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best {}
  foreach inst [$block getInsts] {
    if {![string match "$owner.*" [$inst getName]] || ![[$inst getMaster] isSequential]
        || [[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$clock_pin getNet] [$inst getName]]
    }
  }
  if {$best eq ""} {
    error "no register of $owner to clock $name"
  }
  set net [lindex $best 1]
  for {set level 0} {$level < $sram_clock_lead_levels} {incr level} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] \
    sram_clock_buffer_$sram_count]
  set sram_net [odb::dbNet_create $block sram_clock_$sram_count]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  foreach iterm $iterms {
    $iterm connect $sram_net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr sram_count
  puts "$name: clocked from [$net getName], $level levels above the leaf of [lindex $best 2]"
}
if {$sram_count > 0} {
  global_connect
  detailed_placement
}

# Delay the early tree's root until it meets the late tree
if {[info exists root_delay]} {
  lassign $root_delay root late_clock early_clock
  estimate_parasitics -placement
  set gap [expr {[mean_latency $late_clock slow] - [mean_latency $early_clock slow]}]
  puts [format "root delay: %s arrives %.1f ps before %s" $early_clock $gap $late_clock]
  while {$gap > $root_delay_tolerance} {
    delay_root $root 1
    estimate_parasitics -placement
    set gap [expr {[mean_latency $late_clock slow] - [mean_latency $early_clock slow]}]
    puts [format "root delay: one more buffer behind %s, %s arrives %.1f ps before %s" \
      $root $early_clock $gap $late_clock]
  }
}

# Even out the scan clock between two trees
# Buffers ahead of the early tree's scan input bring both trees' registers
# together under the scan clock.
if {[info exists scan_balance]} {
  lassign $scan_balance scan_clock first second
  lassign $first first_clock first_pin
  lassign $second second_clock second_pin
  while {1} {
    estimate_parasitics -placement
    set first_mean [mean_latency $scan_clock slow $first_clock]
    set gap [expr {$first_mean - [mean_latency $scan_clock slow $second_clock]}]
    puts [format "scan balance: %s registers %.1f ps after %s registers" $first_clock $gap $second_clock]
    if {abs($gap) <= $root_delay_tolerance} {
      break
    }
    set early_pin [expr {$gap > 0 ? $second_pin : $first_pin}]
    set prefix [regsub -all {\W} [lindex [split $early_pin /] 0] _]
    set buffer [insert_buffer -buffer_cell $root_delay_cell -load_pins [get_pins $early_pin] \
      -buffer_name ${prefix}_scan_delay -net_name ${prefix}_scan_delay]
    set_dont_touch $buffer
  }
}

# Bring each partition's scan clock pin level with its core clock pin
# A partition's views take scan_clk at its scan_clk and core_clk pins at
# once, but in scan shift the top's core tree reaches core_clk later than
# the scan tree reaches scan_clk. That costs the hold margin of the
# partition's paths from its rx tree into its core tree, which no view
# shows, so buffers ahead of each scan_clk pin delay it until it arrives
# no earlier than core_clk at the slow corner.
proc pin_arrival {clock corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

if {[info exists partition_scan_pins]} {
  lassign $partition_scan_pins scan_clock scan_pin core_pin
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set name [$inst getName]
    while {1} {
      estimate_parasitics -placement
      set gap [expr {[pin_arrival $scan_clock slow $name/$core_pin] - [pin_arrival $scan_clock slow $name/$scan_pin]}]
      puts [format "partition scan: %s/%s %.1f ps after %s" $name $core_pin $gap $scan_pin]
      if {$gap <= 0} {
        break
      }
      set buffer [insert_buffer -buffer_cell $root_delay_cell -load_pins [get_pins $name/$scan_pin] \
        -buffer_name ${name}_scan_delay -net_name ${name}_scan_delay]
      set_dont_touch $buffer
    }
  }
}

# Pad the first stages of the clock-domain crossings
# The crossings are asynchronous in function, but in scan shift one clock
# runs both trees, and the level above can bring the trees' roots a few ps
# apart, which no view shows. A buffer ahead of each first stage gives its
# hold that room; the crossings' maximum delays leave plenty for it.
if {[info exists crossing_pad]} {
  lassign $crossing_pad pattern pad_cell pad_count
  set padded 0
  foreach pin [get_pins $pattern] {
    set name [regsub -all {\W+} [get_full_name [get_cells -of_objects $pin]] _]
    for {set pad 1} {$pad <= $pad_count} {incr pad} {
      set buffer [insert_buffer -buffer_cell $pad_cell -load_pins $pin \
        -buffer_name ${name}_pad$pad -net_name ${name}_pad$pad]
      set_dont_touch $buffer
    }
    incr padded
  }
  puts "crossing pad: $padded first stages, $pad_count buffers each"
}

# Time the built tree in every mode
# Port budgets now count from the tree's mean arrival, so the constraints
# are read again.
read_modes
read_wire_values
estimate_parasitics -placement
report_tree $reports/7_cts_tree_before_repair.txt
report_slack_by_clock $reports/7_cts_hold_before_repair.txt min

# Repair limits, setup and hold at both corners, then legalize
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Report the tree and the slack at each corner
report_tree $reports/7_cts_tree.txt
report_clock_latency -include_internal_latency -digits 1 > $reports/7_cts_latency.rpt
report_slack_by_clock $reports/7_cts_slack.txt
report_slack_by_clock $reports/7_cts_hold.txt min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/7_cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/7_cts_hold_paths.rpt
report_design_area > $reports/7_cts_area.rpt

# Save the tree
save_checkpoint 7_cts
