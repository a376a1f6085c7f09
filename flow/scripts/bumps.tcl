# Bump points on the top straps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set supply_volts {VDD 0.7 VSS 0.0}

# List the top straps of a net as {x y_low y_high} in um, west to east
proc top_straps {net_name} {
  set straps {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $::supply_pin_layer} {
        continue
      }
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $::dbu}] \
        [expr {double([$wire yMin]) / $::dbu}] [expr {double([$wire yMax]) / $::dbu}]]
    }
  }
  return [lsort -real -index 0 $straps]
}

# Find the strap of a net nearest to x
proc nearest_strap {straps x} {
  set best {}
  foreach strap $straps {
    if {$best eq "" || abs([lindex $strap 0] - $x) < abs([lindex $best 0] - $x)} {
      set best $strap
    }
  }
  return $best
}

# Place the bumps of each rail
# Rows are spread evenly over the die's height at the bump pitch or less.
# Along each row every strap at least a pitch east of the last bump gets
# one, and the VSS bumps start half a pitch east of the VDD ones.
set rows [expr {max(1, int(ceil($die_height / $bump_pitch)))}]
set bumps {}
foreach {net offset} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
  set straps [top_straps $net]
  if {![llength $straps]} {
    error "no $supply_pin_layer straps on $net"
  }
  set start [expr {[lindex $straps 0 0] + $offset}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$die_height * ($row + 0.5) / $rows}]
    set last {}
    foreach strap $straps {
      set x [lindex $strap 0]
      if {$x < $start - 0.01 || ($last ne "" && $x < $last + $bump_pitch - 0.01)} {
        continue
      }
      dict lappend bumps $net [list $x $y [lindex $strap 1] [lindex $strap 2]]
      set last $x
    }
  }
}

# Add a VDD and VSS pair over the middle of each SRAM pair
set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    dict lappend pairs [lindex [split [$inst getName] .] 0] [$inst getBBox]
  }
}
dict for {owner boxes} $pairs {
  set x_low [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x_high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set x [expr {($x_low + $x_high) / 2.0 / $dbu}]
  set y [expr {($y_low + $y_high) / 2.0 / $dbu}]
  foreach net {VDD VSS} {
    set strap [nearest_strap [top_straps $net] $x]
    dict lappend bumps $net [list [lindex $strap 0] $y [lindex $strap 1] [lindex $strap 2]]
  }
}

# Write each bump as points along its strap over the pad's length, as
# sources for the drop analysis here and for sign-off
set toml [open $reports/power_sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set vsrc [open $results/bumps_$net.vsrc w]
  set points {}
  foreach bump [dict get $bumps $net] {
    lassign $bump x y strap_low strap_high
    for {set point 0} {$point < $bump_points} {incr point} {
      set along [expr {$y - $bump_length / 2 + $bump_length * $point / max(1, $bump_points - 1)}]
      set along [expr {min(max($along, $strap_low + 0.5), $strap_high - 0.5)}]
      puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $along $mesh_width [dict get $supply_volts $net]]
      lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer $x $along]
    }
  }
  close $vsrc
  puts $toml "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "bumps: [llength [dict get $bumps $net]] on $net, [llength $points] source points"
}
close $toml
