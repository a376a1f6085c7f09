# Hand-off timing against the source constraints

lassign $argv out_dir levels modes corners tolerance
if {$out_dir eq "" || $levels eq "" || $modes eq "" || $corners eq "" || $tolerance eq ""} {
  puts stderr "usage: tclsh handoff_compare.tcl OUT_DIR LEVELS MODES CORNERS TOLERANCE_PS"
  exit 2
}

set summary [open $out_dir/summary.txt w]
set failed 0
set compared 0

proc line {text} {
  puts $text
  puts $::summary $text
}

# Read one session's table, or say why it can't be used
proc read_table {file} {
  if {![file readable $file]} {
    return [list error "no results, the session did not run"]
  }
  set channel [open $file]
  set rows [split [string trimright [read $channel] \n] \n]
  close $channel
  set figures {}
  foreach row $rows {
    set fields [split $row \t]
    if {[llength $fields] != 2} {
      return [list error "unreadable line '$row'"]
    }
    lassign $fields name value
    if {$name eq "FAIL"} {
      return [list error $value]
    }
    dict set figures $name $value
  }
  if {![dict exists $figures END] || [dict get $figures END] ne "PASS"} {
    return [list error "the session stopped before its end"]
  }
  return [list ok $figures]
}

proc is_slack {value} {
  return [string is double -strict $value]
}

# Compare every figure of each mode and corner
# Slacks may differ by the tolerance, since each source session picks the
# reference register for its own corner. Counts and findings must match.
foreach level $levels {
  foreach mode $modes {
    foreach corner $corners {
      set session "$level $mode $corner"
      set base $out_dir/[join [list $level $mode $corner] .]
      lassign [read_table $base.source.tsv] source_status source
      lassign [read_table $base.handoff.tsv] handoff_status handoff
      if {$source_status ne "ok"} {
        line "FAIL $session source: $source"
        incr failed
      }
      if {$handoff_status ne "ok"} {
        line "FAIL $session hand-off: $handoff"
        incr failed
      }
      if {$source_status ne "ok" || $handoff_status ne "ok"} {
        continue
      }
      set names [lsort -unique [concat [dict keys $source] [dict keys $handoff]]]
      foreach name [concat setup hold [lsearch -all -inline -not -regexp $names {^(setup|hold)$}]] {
        if {$name eq "END"} {
          continue
        }
        incr compared
        if {![dict exists $source $name] || ![dict exists $handoff $name]} {
          set side [expr {[dict exists $source $name] ? "hand-off" : "source"}]
          line "FAIL $session $name: missing from the $side session"
          incr failed
          continue
        }
        set from_source [dict get $source $name]
        set from_handoff [dict get $handoff $name]
        if {[is_slack $from_source] && [is_slack $from_handoff] && ![string match *endpoints $name]} {
          set difference [expr {$from_handoff - $from_source}]
          set status [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
          set text [format "%s %s %s: source %.3f ps, hand-off %.3f ps, difference %.3f ps" \
            $status $session $name $from_source $from_handoff $difference]
        } else {
          set status [expr {$from_source eq $from_handoff ? "PASS" : "FAIL"}]
          set text "$status $session $name: source $from_source, hand-off $from_handoff"
        }
        if {$status eq "FAIL"} {
          incr failed
        }
        if {$status eq "FAIL" || $name in {setup hold}} {
          line $text
        } else {
          puts $::summary $text
        }
      }
    }
  }
}

if {$failed == 0} {
  line "handoff check: PASS, $compared figures within $tolerance ps or equal"
} else {
  line "handoff check: FAIL, $failed failures, $compared figures compared"
}
close $summary
exit [expr {$failed == 0 ? 0 : 1}]
