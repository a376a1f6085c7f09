# Scan flush check

lassign $argv level log_file link_chains top_chains
if {$level ni {dla_link dla_top} || $log_file eq "" || $link_chains eq ""
    || ($level eq "dla_top" && $top_chains eq "")} {
  puts stderr "usage: tclsh scan_flush.tcl dla_link|dla_top SIM_LOG LINK_CHAIN_LIST ?TOP_CHAIN_LIST?"
  exit 2
}

# Chains of each level and the least run of cycles that must match
set chain_counts {dla_link 6 dla_top 30}
set chains_per_link 6
set least_window 128

set failures 0
set checked 0

proc item {status name figure} {
  incr ::checked
  if {$status eq "FAIL"} {
    incr ::failures
  }
  puts "$status scan flush $::level $name: $figure"
}

proc give_up {message} {
  puts "FAIL scan flush $::level read: $message"
  puts "scan flush $::level: FAIL, the check could not run"
  exit 1
}

proc read_lines {file} {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# Read a stitch listing: one line a flop, chain number first
# Each chain's expected shift is counted in cycles from an input driven
# after a rising edge to the output sampled before a rising edge. A
# falling-edge flop takes the bit at the next falling edge, a rising-edge
# flop at the next rising edge.
proc read_chains {file} {
  set chains {}
  foreach line [read_lines $file] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3 || ![string is integer -strict [lindex $line 0]]} {
      give_up "$file: unreadable line '$line'"
    }
    lassign $line chain name cell
    if {![regexp {^SDF([HL])} $cell -> edge]} {
      give_up "$file: $name is a $cell, not a scan flop"
    }
    dict lappend chains $chain $edge
  }
  if {[dict size $chains] == 0} {
    give_up "$file lists no chains"
  }
  return $chains
}

proc shift_cycles {edges} {
  set half 0
  foreach edge $edges {
    if {$edge eq "L"} {
      set half [expr {$half % 2 == 0 ? $half + 1 : $half + 2}]
    } else {
      set half [expr {$half % 2 == 0 ? $half + 2 : $half + 1}]
    }
  }
  return [expr {$half / 2}]
}

# Expected flops and shift of every chain of the level
set link_listing [read_chains $link_chains]
set expected {}
if {$level eq "dla_link"} {
  dict for {chain edges} $link_listing {
    dict set expected $chain $edges
  }
} else {
  set top_listing [read_chains $top_chains]
  for {set link 0} {$link < 4} {incr link} {
    dict for {chain edges} $link_listing {
      dict set expected [expr {$link * $chains_per_link + $chain}] $edges
    }
  }
  dict for {chain edges} $top_listing {
    if {[dict exists $expected $chain]} {
      give_up "$top_chains lists chain $chain, which a partition's chain takes"
    }
    dict set expected $chain $edges
  }
}
set want [dict get $chain_counts $level]
set numbers [lsort -integer [dict keys $expected]]
if {[llength $numbers] != $want || [lindex $numbers 0] != 0 || [lindex $numbers end] != $want - 1} {
  item FAIL "chain count" "listings give chains [join $numbers { }], not 0 to [expr {$want - 1}]"
} else {
  item PASS "chain count" "$want chains"
}

# Read the simulation's bits
set driven {}
set seen {}
set finished 0
foreach line [read_lines $log_file] {
  if {[regexp {^CHAIN (\d+) (IN|OUT) ([01xzXZ]+)$} $line -> chain direction bits]} {
    dict set [expr {$direction eq "IN" ? "driven" : "seen"}] $chain [string tolower $bits]
  } elseif {$line eq "scan flush: done"} {
    set finished 1
  }
}
if {!$finished} {
  give_up "$log_file: the simulation did not finish"
}

# Find the shift and polarity at which each output repeats its input
foreach chain $numbers {
  set edges [dict get $expected $chain]
  set flops [llength $edges]
  set cycles [shift_cycles $edges]
  set inverted [expr {$flops % 2}]
  set want_figure "$flops flops, $cycles cycles, [expr {$inverted ? "inverted" : "true"}]"
  if {![dict exists $driven $chain] || ![dict exists $seen $chain]} {
    item FAIL "chain $chain" "no bits in $log_file (expected $want_figure)"
    continue
  }
  set in_bits [dict get $driven $chain]
  set out_bits [dict get $seen $chain]
  set length [string length $in_bits]
  if {[string length $out_bits] != $length || [regexp {[^01]} $in_bits]} {
    give_up "$log_file: chain $chain bits are unreadable"
  }
  set inverse [string map {0 1 1 0} $in_bits]
  set matches {}
  for {set shift 0} {$length - $shift >= $least_window} {incr shift} {
    set tail [string range $out_bits $shift end]
    set last [expr {$length - $shift - 1}]
    if {$tail eq [string range $in_bits 0 $last]} {
      lappend matches "$shift true"
    }
    if {$tail eq [string range $inverse 0 $last]} {
      lappend matches "$shift inverted"
    }
  }
  set unknown [regexp -all {[xz]} $out_bits]
  if {[llength $matches] == 0} {
    set first_known [expr {[regexp -indices {[01]} $out_bits where] ? [lindex $where 0] : "none"}]
    item FAIL "chain $chain" "output never repeats the input ($unknown of $length bits unknown,\
      first known at cycle $first_known; expected $want_figure)"
    continue
  }
  if {[llength $matches] > 1} {
    item FAIL "chain $chain" "output repeats the input at several shifts ([join $matches {, }])"
    continue
  }
  lassign [lindex $matches 0] shift polarity
  set figure "shift $shift cycles, $polarity (expected $want_figure)"
  set right [expr {$shift == $cycles && ($polarity eq "inverted") == $inverted}]
  item [expr {$right ? "PASS" : "FAIL"}] "chain $chain" $figure
}

if {$failures == 0} {
  puts "scan flush $level: PASS, $checked checks"
  exit 0
}
puts "scan flush $level: FAIL, $failures of $checked checks failed"
exit 1
