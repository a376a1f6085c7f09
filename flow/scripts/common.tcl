# Common layout steps

set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
source $::env(FLOW_DIR)/$level.tcl
if {[info exists ::env(ECO_SETTINGS)]} {
  source $::env(ECO_SETTINGS)
}
source $::env(LAYOUT_HOOKS)

proc read_libraries {} {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  read_wire_values
}

proc read_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::upper_layer_rc]} {
    foreach {layer resistance} $::upper_layer_rc {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::env(LAYOUT_DONT_USE)
}

proc open_checkpoint {name} {
  read_libraries
  read_db $::results/$name.odb
  read_constraints
}

proc save_checkpoint {name} {
  write_db $::results/$name.odb
}

# Read the slow and fast libraries as two corners
# Stages from the clock tree on repair setup and hold at both. Macros
# without a fast view take their only one at both corners.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_FAST_LIB_FILES)] {
    read_liberty -corner fast $lib
  }
}

# Read the flow constraints and each sign-off mode behind the tree
# Every mode is timed at both corners, as sign-off times it, so repairs
# see all of them at once. The flow constraints, with every clock, stay as
# the first mode, whose scenes are the corners. Port budgets count from
# the mean arrival of the built tree, so ::clock_tree_built is set first.
proc read_modes {} {
  set ::clock_tree_built 1
  set_mode flow
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach file $::env(MODE_SDC_FILES) {
    set mode [string range [file rootname [file tail $file]] [string length $::level]+1 end]
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)]
    define_scene ${mode}_fast -mode $mode \
      -liberty [concat $::env(FAST_LIB_FILES) $::env(MACRO_FAST_LIB_FILES)]
    read_sdc $file
    set_propagated_clock [all_clocks]
  }
  set_mode flow
}

# Open a checkpoint behind the clock tree
proc open_built_checkpoint {name} {
  read_corner_libraries
  read_db $::results/$name.odb
  read_modes
  read_wire_values
}

# Report worst and total slack by capturing clock, setup (max) or hold (min)
proc report_slack_by_clock {file {delay max}} {
  set worst {}
  set total {}
  set failing {}
  set seen {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack] {
    if {[$path is_unconstrained]} {
      continue
    }
    set clock [$path endpoint_clock]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set endpoint "$name [get_full_name [$path pin]]"
    if {[dict exists $seen $endpoint]} {
      continue
    }
    dict set seen $endpoint 1
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $worst $name]} {
      dict set worst $name $slack
      dict set total $name 0.0
      dict set failing $name 0
    }
    if {$slack < 0} {
      dict set total $name [expr {[dict get $total $name] + $slack}]
      dict incr failing $name
    }
  }
  set out [open $file w]
  puts $out [format "%-12s %10s %12s %8s" clock wns_ps tns_ps failing]
  foreach name [lsort [dict keys $worst]] {
    set line [format "%-12s %10.1f %12.1f %8d" $name [dict get $worst $name] \
      [dict get $total $name] [dict get $failing $name]]
    puts $out $line
    puts $line
  }
  close $out
}

# Name the scan flop that replaces a plain one, or nothing
# DFFHQN and DFFLQN store the complement of D, as SDFH and SDFL do with
# scan enable low, so each size maps to the same size.
proc scan_twin {master_name} {
  if {[regsub {^DFFHQN(x[1-3]_ASAP7_75t_.*)$} $master_name {SDFH\1} twin]} {
    return $twin
  }
  if {[regsub {^DFFLQN(x[1-3]_ASAP7_75t_.*)$} $master_name {SDFL\1} twin]} {
    return $twin
  }
  return {}
}

# List ports in the order that a pattern list gives
# A pattern NAME[LOW:HIGH] takes those bits of a bus in that order, any
# other pattern its ports sorted by name and bit. The names are the
# design's ports, or those given, such as the pins of a partition.
proc ordered_ports {patterns {names {}}} {
  if {$names eq ""} {
    set names [lmap port [get_ports *] {get_full_name $port}]
  }
  set ordered {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        if {"$bus\[$bit\]" ni $names} {
          error "no port $bus\[$bit\]"
        }
        lappend ordered "$bus\[$bit\]"
      }
      continue
    }
    set matches [lsearch -all -inline -glob $names $pattern]
    if {$matches eq ""} {
      error "no port matches $pattern"
    }
    set keyed {}
    foreach name $matches {
      set bit 0
      regexp {^(.*)\[(\d+)\]$} $name -> base bit
      regsub {\[\d+\]$} $name {} base
      lappend keyed [list $base $bit $name]
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# List the early and late latency of a clock at its registers
# Each is the arrival of the clock's rising edge at a register's clock pin,
# derates included. Clock gates and macros are left out, and so are the
# few registers on an inverted clock.
proc register_latencies {name corner {within {}}} {
  set latencies {}
  set members {}
  if {$within ne ""} {
    foreach pin [all_registers -clock $within -clock_pins] {
      dict set members [get_full_name $pin] 1
    }
  }
  foreach pin [all_registers -clock $name -clock_pins] {
    if {$within ne "" && ![dict exists $members [get_full_name $pin]]} {
      continue
    }
    set inst [$pin instance]
    if {[[[[ord::get_db_block] findInst [get_full_name $inst]] getMaster] isBlock]} {
      continue
    }
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {1 in [lmap output $outputs {sta::is_clock $output}]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      lappend latencies [list $early $late]
    }
  }
  return $latencies
}

# Give the mean latency of a clock at its registers, or at those that
# another clock reaches too
proc mean_latency {name corner {within {}}} {
  set sum 0.0
  set latencies [register_latencies $name $corner $within]
  foreach latency $latencies {
    set sum [expr {$sum + [tcl::mathop::+ {*}$latency] / 2.0}]
  }
  return [expr {$sum / max(1, [llength $latencies])}]
}

# Report the insertion delay and skew of each clock at each corner
proc report_tree {file} {
  set out [open $file w]
  puts $out [format "%-10s %-6s %6s %9s %9s %9s %9s" clock corner sinks min_ps mean_ps max_ps skew_ps]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner {slow fast} {
      set latencies [register_latencies $name $corner]
      if {![llength $latencies]} {
        continue
      }
      set early [lmap latency $latencies {lindex $latency 0}]
      set late [lmap latency $latencies {lindex $latency 1}]
      set low [tcl::mathfunc::min {*}$early]
      set high [tcl::mathfunc::max {*}$late]
      set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
      set line [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $name $corner [llength $early] \
        $low $mean $high [expr {$high - $low}]]
      puts $out $line
      puts $line
    }
  }

  # List the clock pins of macros and blocks, which the figures above leave out
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {![sta::is_clock $pin]} {
        continue
      }
      set arrivals {}
      foreach corner {slow fast} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
        if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
          lappend arrivals "$corner $clock $early:$late"
        }
      }
      puts $out "pin [get_full_name $pin] [join $arrivals {, }]"
    }
  }
  close $out
}
