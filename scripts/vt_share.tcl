# SLVT share of each level

# Arguments are pairs of level and netlist. The die counts the top's own
# cells and four copies of the partition.
set limit 0.35
set copies {dla_link 4 dla_top 1}

if {[llength $argv] == 0 || [llength $argv] % 2 != 0} {
  puts stderr "usage: tclsh vt_share.tcl LEVEL NETLIST ?LEVEL NETLIST ...?"
  exit 2
}

set failures 0
set die {R 0 L 0 SL 0}
set die_levels {}

proc item {status name figure} {
  if {$status eq "FAIL"} {
    incr ::failures
  }
  puts "$status slvt share $name: $figure"
}

proc share {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    return 0.0
  }
  return [expr {double([dict get $counts SL]) / $total}]
}

proc figure {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [format "%.1f%% SLVT (%d SLVT, %d LVT, %d RVT of %d cells; at most %.0f%%)" \
    [expr {100.0 * [share $counts]}] [dict get $counts SL] [dict get $counts L] [dict get $counts R] \
    $total [expr {100.0 * $::limit}]]
}

foreach {level netlist} $argv {
  if {![dict exists $copies $level]} {
    item FAIL $level "unknown level"
    continue
  }
  if {![file readable $netlist]} {
    item FAIL $level "cannot read $netlist"
    continue
  }

  # Count the kit's cells by threshold voltage
  # Taps, fillers and decaps carry no logic and are left out.
  set counts {R 0 L 0 SL 0}
  set module_count 0
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s} $line]} {
      incr module_count
      continue
    }
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(} $line -> cell]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      dict incr counts $vt
    }
  }
  close $channel
  if {$module_count != 1} {
    item FAIL $level "$netlist holds $module_count modules, not one"
    continue
  }
  if {[tcl::mathop::+ {*}[dict values $counts]] == 0} {
    item FAIL $level "no kit cells in $netlist"
    continue
  }
  set status [expr {[share $counts] <= $limit ? "PASS" : "FAIL"}]
  item $status $level "[figure $counts], $netlist"
  foreach vt {R L SL} {
    dict incr die $vt [expr {[dict get $copies $level] * [dict get $counts $vt]}]
  }
  lappend die_levels $level
}

# Count the die once both levels are read
if {[lsort $die_levels] eq {dla_link dla_top}} {
  item [expr {[share $die] <= $limit ? "PASS" : "FAIL"}] die [figure $die]
} else {
  item FAIL die "needs both levels, read [expr {$die_levels eq "" ? "none" : [join $die_levels {, }]}]"
}

if {$failures == 0} {
  puts "slvt share: PASS"
  exit 0
}
puts "slvt share: FAIL, $failures items failed"
exit 1
