# Flat timing summary

lassign $argv out_dir modes corners
if {$out_dir eq "" || $modes eq "" || $corners eq ""} {
  puts stderr "usage: tclsh flat_timing_summary.tcl OUT_DIR MODES CORNERS"
  exit 2
}

set summary [open $out_dir/summary.txt w]
set failed 0
set passed 0

proc line {text} {
  puts $text
  puts $::summary $text
}

# Collect every session's items
# A session that left no table, or a table without its closing line,
# did not finish and fails.
foreach mode $modes {
  foreach corner $corners {
    set session ${mode}_$corner
    set file $out_dir/$session.tsv
    if {![file readable $file]} {
      line "FAIL $session: no results, the session did not run"
      incr failed
      continue
    }
    set channel [open $file]
    set rows [split [string trimright [read $channel] \n] \n]
    close $channel
    set ended 0
    set counts {PASS 0 FAIL 0 INFO 0}
    foreach row $rows {
      lassign [split $row \t] status name figure
      if {$status eq "END"} {
        set ended 1
        continue
      }
      if {$status ni {PASS FAIL INFO}} {
        line "FAIL $session: unreadable line '$row'"
        incr failed
        continue
      }
      dict incr counts $status
      if {$status eq "INFO"} {
        puts $summary "INFO $session $name: $figure"
      } else {
        line "$status $session $name: $figure"
      }
    }
    incr failed [dict get $counts FAIL]
    incr passed [dict get $counts PASS]
    if {!$ended} {
      line "FAIL $session: the session stopped before its end"
      incr failed
    }
    if {[dict get $counts PASS] + [dict get $counts FAIL] == 0} {
      line "FAIL $session: no items"
      incr failed
    }
  }
}

if {$failed == 0} {
  line "flat timing: PASS, $passed items"
} else {
  line "flat timing: FAIL, $failed of [expr {$passed + $failed}] items failed"
}
close $summary
exit [expr {$failed == 0 ? 0 : 1}]
