# Flat timing across the hierarchy

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out_dir [setting FLAT_OUT build/own/flat_timing]
set top_netlist [setting TOP_NETLIST build/signoff/dla_top/layout/final.v]
set top_spef [setting TOP_SPEF build/signoff/dla_top/parasitics/$corner.spef]
set link_netlist [setting LINK_NETLIST build/signoff/dla_link/layout/final.v]
set link_spef [setting LINK_SPEF build/signoff/dla_link/parasitics/$corner.spef]
set sdc_file [setting FLAT_SDC constraints/dla_top_$mode.sdc]
set lib_dir [setting LIB_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM]
set links {0 1 2 3}

# Limits in ps
set core_insertion_limit 595.0
set core_skew_limit 100.0
set rx_insertion_limit 350.0
set rx_skew_limit 80.0
set gray_spread_limit 250.0

file mkdir $out_dir
set session ${mode}_$corner
set table [open $out_dir/$session.tsv w]
set report [open $out_dir/$session.rpt w]
set failures 0

# Print one item, and keep it for the summary
# Status INFO carries a figure that is judged elsewhere.
proc item {status name figure} {
  if {$status eq "FAIL"} {
    incr ::failures
  }
  puts "$status $::session $name: $figure"
  puts $::table [join [list $status $name $figure] \t]
  puts $::report [format "%-4s %-34s %s" $status $name $figure]
  flush $::table
}

proc give_up {message} {
  item FAIL read $message
  puts $::table "END\tFAIL"
  close $::table
  close $::report
  puts "flat timing $::session: FAIL, the check could not run"
  exit 1
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc fmt {value} {
  return [format %.1f $value]
}

# Check the session settings and inputs
if {$mode ni {func_full func_half scan_shift}} {
  give_up "unknown mode '$mode'"
}
if {$corner ni {SS FF}} {
  give_up "unknown corner '$corner'"
}
foreach file [list $top_netlist $top_spef $link_netlist $link_spef $sdc_file] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
puts "flat timing $session: top $top_netlist, partition $link_netlist"

# Read the kit's libraries of this corner
# The SRAM has only a typical view, which the mode's SDC derates.
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                  SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    lappend libraries $lib_dir/asap7sc7p5t_$name
  }
}
lappend libraries $lib_dir/fakeregfile_128x64.lib
foreach library $libraries {
  if {![file readable $library]} {
    give_up "cannot read $library"
  }
}
suppress_msg 1212 1010
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
} message]} {
  give_up "liberty: $message"
}

# Link the top with the partition's netlist under each copy
if {[catch {
  read_verilog $link_netlist
  read_verilog $top_netlist
  link_design dla_top
} message]} {
  give_up "netlist: $message"
}
foreach link $links {
  set cell [get_cells -quiet u_link$link]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "dla_link"} {
    give_up "u_link$link is not a dla_link instance in $top_netlist"
  }
}

# Read the top's parasitics and each copy's
if {[catch {
  read_spef $top_spef
  foreach link $links {
    read_spef -path u_link$link $link_spef
  }
} message]} {
  give_up "parasitics: $message"
}

# Read the mode's constraints
# The top's SDC times the ports, and counts its budgets from the mean
# clock arrival once the tree is built.
set ::clock_tree_built 1
if {[catch {
  source $sdc_file
} message]} {
  give_up "$sdc_file: $message"
}

# Bound the partitions' clock crossings as the partition's SDC does
# The top's SDC leaves them to the partition, so in a flat run they
# would otherwise be timed as synchronous paths between rx and core_clk.
foreach link $links {
  set rx_clocks [get_clocks -quiet [list rx_full_$link rx_half_$link]]
  set core_clock [get_clocks -quiet core_clk]
  if {[llength $rx_clocks] == 0 || [llength $core_clock] == 0} {
    continue
  }
  set_max_delay 800 -ignore_clock_latency -from $rx_clocks -to $core_clock
  set_max_delay 800 -ignore_clock_latency -from $core_clock -to $rx_clocks
  set_false_path -hold -from $rx_clocks -to $core_clock
  set_false_path -hold -from $core_clock -to $rx_clocks
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Count loaded nets without parasitics
# The report lists drivers without parasitics, then drivers with some
# loads left out, each followed by those loads. A driver whose output
# is left open needs none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set channel [open $out_dir/$session.annotation w]
puts $channel $annotation
close $channel
set section {}
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    dict set listed $section $count
    continue
  }
  if {[string trim $line] eq ""} {
    continue
  }
  if {$section eq "partial"} {
    if {[regexp {^ \S} $line]} {
      lappend partial [string trim $line]
    }
    continue
  }
  if {$section ne "none"} {
    give_up "unreadable parasitic annotation report: $line"
  }
  set name [string trim $line]
  set pin [sta::find_pin $name]
  if {$pin in {NULL {}}} {
    give_up "parasitic annotation names $name, which is no pin"
  }
  set net [$pin net]
  if {$net in {NULL {}}} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net]]
  if {![$pin is_top_level_port]} {
    incr loads -1
  }
  if {$loads > 0} {
    lappend unannotated $name
  }
}
if {![info exists listed] || [dict size $listed] != 2} {
  give_up "unreadable parasitic annotation report"
}
set missing [concat $unannotated $partial]
set figure "[llength $unannotated] loaded drivers without parasitics, [llength $partial] with loads left out"
if {[llength $missing] > 0} {
  append figure ", such as [join [lrange $missing 0 2] {, }]"
}
item [expr {[llength $missing] == 0 ? "PASS" : "FAIL"}] parasitics $figure

# Setup and hold by capture clock
# The worst path to each clock gives its WNS, and every violating
# endpoint adds to its TNS. Paths to unclocked ports count under "none".
proc clock_name {end} {
  set clock [$end target_clk]
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_name $clock]
}

set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach {check side} {setup max hold min} {
  set worst {}
  set total {}
  set count {}
  foreach name [concat $clock_names none] {
    dict set worst $name {}
    dict set total $name 0.0
    dict set count $name 0
  }
  foreach name $clock_names {
    foreach end [find_timing_paths -path_delay $side -to [get_clocks $name] -group_path_count 1 -endpoint_path_count 1] {
      set slack [ps [$end slack]]
      if {[dict get $worst $name] eq "" || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
  }
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint -slack_max 0] {
    set name [clock_name $end]
    set slack [ps [$end slack]]
    if {![dict exists $worst $name]} {
      dict set worst $name {}
      dict set total $name 0.0
      dict set count $name 0
    }
    if {[dict get $worst $name] eq "" || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
    dict set total $name [expr {[dict get $total $name] + $slack}]
    dict incr count $name
  }
  dict for {name slack} $worst {
    if {$slack eq ""} {
      if {$name ne "none"} {
        item INFO "$check $name" "no timed paths"
      }
      continue
    }
    set figure "WNS [fmt $slack] ps, TNS [fmt [dict get $total $name]] ps, [dict get $count $name] violating endpoints"
    item [expr {[dict get $count $name] == 0 ? "PASS" : "FAIL"}] "$check $name" $figure
  }
}

# Clock arrival at every register clock pin
# The latency is the arrival of the register's active edge, late, less the
# time of the clock edge that it comes from. Clock gates and macros are no
# sinks of a tree.
proc clock_edge_time {clock mark} {
  set waveform [[sta::find_clock $clock] waveform]
  return [lindex $waveform [expr {$mark eq "v" ? 1 : 0}]]
}

proc active_edge {cell_name} {
  return [expr {[regexp {^(SDFL|DFFL|DLL)} $cell_name] ? "fall" : "rise"}]
}

proc sink_latencies {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    set cell_name [get_property $instance ref_name]
    if {[regexp {^(ICG|fakeregfile)} $cell_name]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator [active_edge $cell_name] max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {(?:^|\s)[\^v](?:max|min) (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set latency [ps [expr {[$path arrival] - [clock_edge_time $clock $mark]}]]
      set key [list $clock [get_full_name $pin]]
      if {![dict exists $found $key] || $latency > [dict get $found $key]} {
        dict set found $key $latency
      }
    }
    $paths finish
  }
  return $found
}

proc level_of {pin_name} {
  if {[regexp {^(u_link\d+)/} $pin_name -> level]} {
    return $level
  }
  return top
}

# Print insertion and skew of one set of sinks
proc tree_item {name latencies insertion_limit skew_limit} {
  if {[dict size $latencies] == 0} {
    item FAIL $name "no register reached"
    return
  }
  set times [dict values $latencies]
  set high [tcl::mathfunc::max {*}$times]
  set low [tcl::mathfunc::min {*}$times]
  set skew [expr {$high - $low}]
  set slowest [lindex [lsort -real -stride 2 -index 1 -decreasing $latencies] 0]
  set fastest [lindex [lsort -real -stride 2 -index 1 $latencies] 0]
  item [expr {$high <= $insertion_limit ? "PASS" : "FAIL"}] "$name insertion" \
    "[fmt $high] ps at $slowest (at most [fmt $insertion_limit]), [dict size $latencies] registers"
  item [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] "$name skew" \
    "[fmt $skew] ps, [fmt $low] ps at $fastest (at most [fmt $skew_limit])"
}

if {$mode in {func_full func_half}} {
  set rate [expr {$mode eq "func_full" ? "full" : "half"}]
  set latencies [sink_latencies]

  # Measure the core clock tree across the top and the partitions
  set core_sinks {}
  set level_times {}
  dict for {key latency} $latencies {
    lassign $key clock pin_name
    if {$clock ne "core_clk"} {
      continue
    }
    dict set core_sinks $pin_name $latency
    dict lappend level_times [level_of $pin_name] $latency
  }
  tree_item core_clk $core_sinks $core_insertion_limit $core_skew_limit
  foreach level [concat top [lmap link $links {string cat u_link $link}]] {
    if {![dict exists $level_times $level]} {
      item FAIL "core_clk $level" "no register reached"
      continue
    }
    set times [dict get $level_times $level]
    item INFO "core_clk $level" [format "%.1f to %.1f ps over %d registers" \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }

  # Measure each rx tree from its pin through the mux
  # The glitch-free mux's own enable registers sit ahead of the mux and
  # are no sinks of the tree.
  foreach link $links {
    set clock rx_${rate}_$link
    set sinks {}
    dict for {key latency} $latencies {
      lassign $key sink_clock pin_name
      if {$sink_clock eq $clock && ![string match *u_rx_clock_mux* $pin_name]} {
        dict set sinks $pin_name $latency
      }
    }
    tree_item $clock $sinks $rx_insertion_limit $rx_skew_limit
  }

  # Measure the Gray pointer buses
  # Each bit runs from its count register to the first stage of its
  # synchronizer. The delay is from the launching clock pin, as the 800 ps
  # bound of the partition's SDC counts it, and the spread is the largest
  # less the smallest delay of the bus.
  foreach link $links {
    foreach bus {wr_gray rd_gray} {
      set delays {}
      for {set bit 0} {$bit < 5} {incr bit} {
        set from [get_pins -quiet "u_link$link/u_elastic_buffer.${bus}\\\[$bit\\\]\$_DFF_P_/CLK"]
        set to [get_pins -quiet "u_link$link/u_elastic_buffer.gen_${bus}_sync\\\[$bit\\\].u_sync.meta\$_DFF_P_/D"]
        if {[llength $from] != 1 || [llength $to] != 1} {
          item FAIL "u_link$link $bus" "bit $bit: count register or synchronizer not found"
          continue
        }
        set ends [find_timing_paths -from $from -to $to -path_delay max]
        if {[llength $ends] == 0} {
          item FAIL "u_link$link $bus" "bit $bit: no timed path"
          continue
        }
        set end [lindex $ends 0]
        lappend delays [ps [expr {[$end data_arrival_time] - [$end source_clk_latency]}]]
      }
      if {[llength $delays] != 5} {
        continue
      }
      set high [tcl::mathfunc::max {*}$delays]
      set spread [expr {$high - [tcl::mathfunc::min {*}$delays]}]
      item INFO "u_link$link $bus delay" "[fmt $high] ps, bits [join [lmap delay $delays {fmt $delay}] { }]"
      item [expr {$spread <= $gray_spread_limit ? "PASS" : "FAIL"}] "u_link$link $bus spread" \
        "[fmt $spread] ps (at most [fmt $gray_spread_limit])"
    }
  }

  # Hold of the lane inputs at their capture registers
  foreach link $links {
    set lanes [get_ports -quiet phy_data_$link*]
    if {[llength $lanes] != 128} {
      item FAIL "phy_data_$link hold" "found [llength $lanes] lane inputs, not 128"
      continue
    }
    set worst {}
    set violating 0
    foreach end [find_timing_paths -from $lanes -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint] {
      set slack [ps [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end [get_full_name [$end pin]]
      }
      if {$slack < 0} {
        incr violating
      }
    }
    if {$worst eq ""} {
      item FAIL "phy_data_$link hold" "no timed path"
      continue
    }
    item [expr {$violating == 0 ? "PASS" : "FAIL"}] "phy_data_$link hold" \
      "worst [fmt $worst] ps at $worst_end, $violating violating endpoints"
  }
}

# Worst paths
puts $report "\nWorst setup paths"
with_output_to_variable paths {report_checks -path_delay max -group_path_count 5 -format end -digits 1}
puts $report $paths
puts $report "\nWorst hold paths"
with_output_to_variable paths {report_checks -path_delay min -group_path_count 5 -format end -digits 1}
puts $report $paths

# Close the session
set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts $table "END\t$verdict"
close $table
close $report
puts "flat timing $session: $verdict, $failures items failed"
exit [expr {$failures == 0 ? 0 : 1}]
