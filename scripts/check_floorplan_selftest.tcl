# Floorplan check self-test

set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
  puts stderr "usage: tclsh check_floorplan_selftest.tcl OUTPUT_DIR\
    (environment: SRAM_LEF, LINK_VIEW_LEF, PLACED_LEVELS, JOBS)"
  exit 2
}
set script_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $script_dir]
set sram_lef $::env(SRAM_LEF)
set link_view_lef [expr {[info exists ::env(LINK_VIEW_LEF)] ? $::env(LINK_VIEW_LEF) : "build/dla_link/7_views/dla_link.lef"}]
set placed_levels [expr {[info exists ::env(PLACED_LEVELS)] ? $::env(PLACED_LEVELS) : "dla_link dla_top"}]
set placed_dir [expr {[info exists ::env(PLACED_DIR)] ? $::env(PLACED_DIR) : "build"}]
set jobs [expr {[info exists ::env(JOBS)] ? $::env(JOBS) : 4}]
file mkdir $out_dir

# Load a DEF and index its rows, components, pins and nets
proc def_load {file} {
  set channel [open $file]
  set ::def [split [read $channel] \n]
  close $channel
  set ::components {}
  set ::pin_lines {}
  set ::net_lines {}
  set ::net_of {}
  set ::nets_of_inst {}
  set section {}
  set count [llength $::def]
  for {set index 0} {$index < $count} {incr index} {
    set line [lindex $::def $index]
    if {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS) } $line -> name]} {
      set section $name
      dict set ::sections $name $index
      continue
    }
    if {[regexp {^END (COMPONENTS|PINS|NETS|SPECIALNETS)} $line -> name]} {
      set section {}
      dict set ::section_ends $name $index
      continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> ::die_x0 ::die_y0 ::die_x1 ::die_y1]} {
      continue
    }
    if {![regexp {^\s*- (\S+)} $line -> name]} {
      continue
    }
    set last $index
    while {![regexp {;\s*$} [lindex $::def $last]] && $last < $count - 1} {
      incr last
    }
    switch $section {
      COMPONENTS {
        regexp {^\s*- \S+ (\S+)} $line -> master
        dict set ::components $name [list $index $master]
      }
      PINS {
        dict set ::pin_lines $name [list $index $last]
      }
      NETS {
        dict set ::net_lines $name [list $index $last]
        set text [join [lrange $::def $index $last] " "]
        foreach {match inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $text] {
          dict set ::net_of "$inst $pin" $name
          dict lappend ::nets_of_inst $inst $name
        }
      }
    }
    set index $last
  }
}

proc def_save {file} {
  set channel [open $file w]
  puts -nonewline $channel [join $::def \n]
  close $channel
}

# Read and write one statement, keeping the line count
proc statement {range} {
  lassign $range first last
  return [join [lrange $::def $first $last] "\n"]
}

proc set_statement {range text} {
  lassign $range first last
  lset ::def $first $text
  for {set index [expr {$first + 1}]} {$index <= $last} {incr index} {
    lset ::def $index ""
  }
}

proc master_of {inst} {
  return [lindex [dict get $::components $inst] 1]
}

proc comp_xy {inst} {
  regexp {\( (-?\d+) (-?\d+) \)} [lindex $::def [lindex [dict get $::components $inst] 0]] -> x y
  return [list $x $y]
}

proc net_of {inst pin} {
  return [dict get $::net_of "$inst $pin"]
}

proc sinks {net} {
  set text [statement [dict get $::net_lines $net]]
  return [regexp -all -inline {\( (\S+) (\S+) \)} $text]
}

# Follow a chain from its scan_in port and list its flops
proc chain_flops {chain} {
  set flops {}
  set nets [list [net_of PIN "scan_in\[$chain\]"]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach {match inst pin} [sinks $net] {
      if {$inst eq "PIN"} {
        continue
      }
      set master [master_of $inst]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend flops $inst
        set nets [list [net_of $inst QN]]
        break
      }
      if {$master eq "dla_link" && [regexp {^scan_in\[(\d+)\]$} $pin -> part]} {
        set nets [list [net_of $inst "scan_out\[$part\]"]]
        break
      }
      if {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [net_of $inst Y]
      }
    }
  }
  return $flops
}

proc chain_flop {chain position} {
  return [lindex [chain_flops $chain] $position]
}

proc chain_last {chain} {
  return [lindex [chain_flops $chain] end]
}

proc chain_count {} {
  return [llength [lsearch -all -regexp [dict keys $::pin_lines] {^scan_in\[\d+\]$}]]
}

# List the chains that hold flops of the design itself
proc own_chains {} {
  set own {}
  for {set chain 0} {$chain < [chain_count]} {incr chain} {
    if {[llength [chain_flops $chain]] > 0} {
      lappend own $chain
    }
  }
  return $own
}

# Find the cell that a flop's clock comes from, past buffers and gates
proc clock_source {inst} {
  set net [net_of $inst CLK]
  for {set step 0} {$step < 100} {incr step} {
    set driver {}
    foreach {match cell pin} [sinks $net] {
      if {$cell ne "PIN" && $pin in {Y GCLK}} {
        set driver $cell
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set master [master_of $driver]
    if {[string match ICG* $master]} {
      set net [net_of $driver CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [net_of $driver A]
    } else {
      return $driver
    }
  }
  return $net
}

# Faults
proc rows_scale {factor} {
  for {set index 0} {$index < [llength $::def]} {incr index} {
    set line [lindex $::def $index]
    if {[regexp {^ROW .* DO (\d+) BY} $line -> sites]} {
      regsub { DO \d+ BY} $line " DO [expr {int($sites * $factor)}] BY" line
      lset ::def $index $line
    }
  }
}

proc pin_location {name} {
  set text [statement [dict get $::pin_lines $name]]
  regexp {LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
  regexp {(FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $text -> status x y
  return [list $x $y $x0 $y0 $x1 $y1]
}

proc pin_place {name x y} {
  set range [dict get $::pin_lines $name]
  regsub {(FIXED|PLACED) \( -?\d+ -?\d+ \)} [statement $range] "\\1 ( $x $y )" text
  set_statement $range $text
}

# Move a pin to an edge, to the middle of it when it turns a corner
proc pin_move {name edge} {
  lassign [pin_location $name] x y x0 y0 x1 y1
  set middle_x [expr {($::die_x0 + $::die_x1) / 2}]
  set middle_y [expr {($::die_y0 + $::die_y1) / 2}]
  set on_side [expr {$x + $x0 == $::die_x0 || $x + $x1 == $::die_x1}]
  switch $edge {
    north {
      set y [expr {$::die_y1 - $y1}]
      if {$on_side} {set x $middle_x}
    }
    south {
      set y [expr {$::die_y0 - $y0}]
      if {$on_side} {set x $middle_x}
    }
    west {
      set x [expr {$::die_x0 - $x0}]
      if {!$on_side} {set y $middle_y}
    }
    east {
      set x [expr {$::die_x1 - $x1}]
      if {!$on_side} {set y $middle_y}
    }
  }
  pin_place $name $x $y
}

proc pin_shift {name dx} {
  lassign [pin_location $name] x y
  pin_place $name [expr {$x + $dx}] $y
}

proc pin_swap {first second} {
  lassign [pin_location $first] x1 y1
  lassign [pin_location $second] x2 y2
  pin_place $first $x2 $y2
  pin_place $second $x1 $y1
}

proc pin_layer {name from to} {
  set range [dict get $::pin_lines $name]
  set_statement $range [string map [list "LAYER $from " "LAYER $to "] [statement $range]]
}

proc comp_edit {inst pattern replacement} {
  set index [lindex [dict get $::components $inst] 0]
  set line [lindex $::def $index]
  if {![regsub $pattern $line $replacement line]} {
    error "cannot edit component $inst"
  }
  lset ::def $index $line
}

proc comp_orient {inst orient} {
  comp_edit $inst {\) \S+ ;} ") $orient ;"
}

proc comp_shift {inst dx dy} {
  lassign [comp_xy $inst] x y
  comp_edit $inst {\( -?\d+ -?\d+ \)} "( [expr {$x + $dx}] [expr {$y + $dy}] )"
}

proc comp_master {inst master} {
  comp_edit $inst {^(\s*- \S+ )\S+} "\\1$master"
}

proc comp_rename {inst name} {
  set index [lindex [dict get $::components $inst] 0]
  lset ::def $index [string map [list "- $inst " "- $name "] [lindex $::def $index]]
  foreach net [lsort -unique [dict get $::nets_of_inst $inst]] {
    set range [dict get $::net_lines $net]
    set_statement $range [string map [list "( $inst " "( $name "] [statement $range]]
  }
}

# Move one pin of an instance to another net, or to a net of its own
proc conn_move {inst pin to_net} {
  set from [net_of $inst $pin]
  set range [dict get $::net_lines $from]
  set_statement $range [string map [list " ( $inst $pin )" ""] [statement $range]]
  if {$to_net ne ""} {
    set range [dict get $::net_lines $to_net]
    set text [statement $range]
    regexp {^(\s*- \S+)(.*)$} $text -> head tail
    set_statement $range "$head ( $inst $pin )$tail"
    return
  }
  set end [dict get $::section_ends NETS]
  set start [dict get $::sections NETS]
  regexp {^NETS (\d+) ;} [lindex $::def $start] -> count
  lset ::def $start "NETS [expr {$count + 1}] ;"
  set ::def [linsert $::def $end "    - selftest_open ( $inst $pin ) + USE SIGNAL ;"]
}

proc settings_edit {level name value} {
  set channel [open $::root_dir/flow/$level.tcl]
  set text [read $channel]
  close $channel
  if {![regsub -line "^set $name .*\$" $text "set $name $value" text]} {
    error "flow/$level.tcl sets no $name"
  }
  set ::settings_override $::out_dir/settings_${level}_$name.tcl
  set channel [open $::settings_override w]
  puts -nonewline $channel $text
  close $channel
}

# Cases: level, name, fault, expected message
# A fault may set variables that its expected message names.
set cases {
  dla_link utilization_low {rows_scale 1.25}
    {^FAIL utilization: }
  dla_link lane_pin_south {pin_move {lane_data[5]} south}
    {lane_data\[5\] is on the south edge, not north}
  dla_link south_pin_north {pin_move eb_valid north}
    {eb_valid is on the north edge, not south}
  dla_link lane_order {pin_swap {lane_data[0]} {lane_data[127]}}
    {lane 0 reaches x \S+, east of lane 1}
  dla_link chain_cut {conn_move [chain_flop 2 2] SI {}}
    {chain 2 is cut after }
  dla_link chain_tree {conn_move [chain_flop 0 4] CLK [net_of PIN core_clk]}
    {chain 0 has 1 of its flops on the core tree, not the rx tree}
  dla_link falling_order {comp_master [chain_last 1] SDFLx1_ASAP7_75t_R}
    {chain 1: falling-edge \S+ follows rising-edge }
  dla_link chain_end_meta {
      set chain [lindex [own_chains] end]
      comp_rename [chain_last $chain] {u_elastic_buffer.u_spare_sync.meta$_DFF_P_}}
    {chain $chain ends on synchronizer first stage u_elastic_buffer.u_spare_sync.meta}
  dla_link supply_layer {pin_layer VDD M6 M7}
    {supply pin VDD has a shape on M7, not M6}
  dla_link signal_layers {settings_edit dla_link signal_layers M2-M7}
    {signal layers M2-M7 end at M7, not M6}
  dla_top sram_rotated {comp_orient u_delay_line0.u_sram_high.u_macro W}
    {u_delay_line0.u_sram_high.u_macro is R90, not R0 or MY}
  dla_top partition_mirrored {comp_orient u_link1 FN}
    {u_link1 is MY, not R0}
  dla_top wide_channel {comp_shift u_link1 -3000 0}
    {channel between u_link1 and u_link2 is 1[2-9]\.\d+ um, over 12.0 um}
  dla_top sram_overlap {
      comp_shift u_delay_line2.u_sram_low.u_macro [expr {[lindex [comp_xy u_delay_line2.u_sram_high.u_macro] 0]
        - [lindex [comp_xy u_delay_line2.u_sram_low.u_macro] 0] - 4000}] 0}
    {u_delay_line2.u_sram_(low|high).u_macro overlaps u_delay_line2.u_sram_(low|high).u_macro}
  dla_top macro_off_core {comp_shift u_delay_line3.u_sram_high.u_macro 0 -2000}
    {u_delay_line3.u_sram_high.u_macro \(.*\) leaves the core}
  dla_top west_pin_north {pin_move hsel north}
    {hsel is on the north edge, not west}
  dla_top phy_pin_off_partition {pin_shift {phy_data_0[0]} [expr {[lindex [comp_xy u_link1] 0] - [lindex [comp_xy u_link0] 0]}]}
    {phy_data_0\[0\] at x \S+ lies outside u_link0}
  dla_top core_clk_off_middle {pin_shift core_clk -50000}
    {core_clk is \S+ um from the middle of the south edge}
  dla_top mesh_pin_south {pin_move mesh_valid_2 south}
    {mesh_valid_2 is on the south edge, not north}
  dla_top chain_cut {
      set chain [lindex [own_chains] 1]
      conn_move [chain_flop $chain 1] SI {}}
    {chain $chain is cut after }
  dla_top partition_chain_skipped {conn_move u_link2 {scan_in[1]} {}}
    {u_link2 chain 1 is on no chain of the top}
  dla_top chain_tree {
      set chain [lindex [own_chains] end]
      set flop [chain_flop $chain 1]
      set other [expr {[clock_source $flop] eq "u_hclk_mux.u_scan_mux" ? "u_core_clock_mux.u_scan_mux" : "u_hclk_mux.u_scan_mux"}]
      conn_move $flop CLK [net_of $other Y]}
    {chain $chain mixes trees}
  dla_top falling_order {
      set chain [lindex [own_chains] 0]
      comp_master [chain_last $chain] SDFLx1_ASAP7_75t_R}
    {chain $chain: falling-edge \S+ follows rising-edge }
  dla_top chain_end_meta {
      set chain [lindex [own_chains] 2]
      comp_rename [chain_last $chain] {u_delay_line2.u_spare_sync.meta$_DFF_P_}}
    {chain $chain ends on synchronizer first stage u_delay_line2.u_spare_sync.meta}
  dla_top supply_layer {pin_layer VDD M9 M8}
    {supply pin VDD has a shape on M8, not M9}
  dla_top signal_layers {settings_edit dla_top signal_layers M2-M8}
    {signal layers M2-M8 end at M8, not M7}
}

# Make the small designs, one of them with a chain of 1,101 flops
set small_dir $out_dir/small
puts "selftest: writing the small designs"
exec tclsh $root_dir/tests/cases/floorplan/small_designs.tcl $small_dir/long 1101 >@ stdout
exec tclsh $root_dir/tests/cases/floorplan/small_designs.tcl $small_dir >@ stdout

# Runs: base, level, name, DEF, macro LEFs, settings, expected message
set runs {}
foreach {base levels} [list small {dla_link dla_top} placed $placed_levels] {
  foreach level $levels {
    if {$base eq "small"} {
      set good $small_dir/$level.def
      set lefs [expr {$level eq "dla_top" ? [list $sram_lef $small_dir/dla_link_small.lef] : {}}]
    } else {
      # Copy the placed design, which the flow may rewrite meanwhile
      set source $placed_dir/$level/6_dpl.def
      if {![file readable $source] || ($level eq "dla_top" && ![file readable $link_view_lef])} {
        puts "selftest: FAIL no placed DEF $source or partition abstract"
        lappend runs [list $base $level missing {} {} {} missing]
        continue
      }
      set good $out_dir/placed_$level.def
      file copy -force $source $good
      set lefs {}
      if {$level eq "dla_top"} {
        file copy -force $link_view_lef $out_dir/placed_dla_link.lef
        set lefs [list $sram_lef $out_dir/placed_dla_link.lef]
      }
    }
    lappend runs [list $base $level good $good $lefs {} {}]
    if {$base eq "small" && $level eq "dla_link"} {
      lappend runs [list $base $level chain_long $small_dir/long/dla_link.def $lefs {} {chain 5 has 1101 flops, over 1100}]
    }
    puts "selftest: deriving faulty DEFs from $good"
    def_load $good
    set pristine $::def
    foreach {case_level name fault expected} $cases {
      if {$case_level ne $level} {
        continue
      }
      set ::def $pristine
      set ::settings_override {}
      eval $fault
      set expected [subst -nocommands -nobackslashes $expected]
      set settings $::settings_override
      set file $out_dir/${base}_${level}_$name.def
      if {$settings eq ""} {
        def_save $file
      } else {
        set file $good
      }
      lappend runs [list $base $level $name $file $lefs $settings $expected]
    }
  }
}

# Run the check, a few at a time
set check $script_dir/check_floorplan.tcl
proc launch {} {
  while {$::running < $::jobs && $::next < [llength $::runs]} {
    set run [lindex $::runs $::next]
    lassign $run base level name def lefs settings
    set key $::next
    incr ::next
    if {$name eq "missing"} {
      dict set ::results $key [list 1 "no placed DEF"]
      continue
    }
    set environment [list LEVEL=$level DEF_FILE=$def MACRO_LEFS=[join $lefs { }]]
    if {$settings ne ""} {
      lappend environment SETTINGS_FILE=$settings
    }
    set command [list env {*}$environment openroad -exit -no_init -no_splash -threads 1 $::check]
    set channel [open "|$command 2>@1" r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list collect $channel $key]
    dict set ::outputs $key ""
    incr ::running
  }
  if {$::running == 0} {
    set ::done 1
  }
}

proc collect {channel key} {
  dict append ::outputs $key [read $channel]
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set status 0
  if {[catch {close $channel} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 1}]
  }
  dict set ::results $key [list $status [dict get $::outputs $key]]
  incr ::running -1
  launch
}

set running 0
set next 0
set results {}
set outputs {}
set done 0
puts "selftest: running the check on [llength $runs] inputs, $jobs at a time"
launch
if {!$done} {
  vwait done
}

# Judge each run
set passed 0
set failed 0
set good_outputs {}
for {set key 0} {$key < [llength $runs]} {incr key} {
  lassign [lindex $runs $key] base level name
  if {$name eq "good"} {
    dict set good_outputs "$base $level" [lindex [dict get $results $key] 1]
  }
}
for {set key 0} {$key < [llength $runs]} {incr key} {
  lassign [lindex $runs $key] base level name def lefs settings expected
  lassign [dict get $results $key] status output
  set log $out_dir/${base}_${level}_$name.log
  set channel [open $log w]
  puts -nonewline $channel $output
  close $channel
  set final [lindex [regexp -all -inline -line {^floorplan check .*: (?:PASS|FAIL).*$} $output] end]
  set verdict {}
  if {$name eq "missing"} {
    set verdict "no placed DEF"
  } elseif {$name eq "good" && $base eq "small"} {
    if {$status != 0 || ![string match "*: PASS, *" $final]} {
      set verdict "good input did not pass: $final"
    }
  } elseif {$name eq "good"} {
    puts "selftest: placed $level as it stands: [expr {$final eq "" ? "no result" : $final}]"
    continue
  } else {
    set good_output [expr {[dict exists $good_outputs "$base $level"] ? [dict get $good_outputs "$base $level"] : ""}]
    if {$status == 0} {
      set verdict "faulty input passed"
    } elseif {![regexp -line -- $expected $output]} {
      set verdict "no line matches {$expected}: $final"
    } elseif {$base ne "small" && [regexp -line -- $expected $good_output]} {
      set verdict "the good input already reports {$expected}"
    } elseif {![string match "*: FAIL, *" $final]} {
      set verdict "no final FAIL line"
    }
  }
  if {$verdict eq ""} {
    incr passed
    puts "selftest: ok   $base $level $name"
  } else {
    incr failed
    puts "selftest: FAIL $base $level $name: $verdict (log $log)"
  }
}
puts "selftest: $passed passed, $failed failed"
exit [expr {$failed == 0 ? 0 : 1}]
