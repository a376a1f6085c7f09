# Common layout steps

set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
source $::env(FLOW_DIR)/$level.tcl

proc read_libraries {} {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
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

# Report worst and total setup slack by capturing clock
proc report_slack_by_clock {file} {
  set worst {}
  set total {}
  set failing {}
  set seen {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 \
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
