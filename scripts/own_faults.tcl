# Faulty inputs for the self-tests of the project's own checks

proc usage {} {
  puts stderr "usage: tclsh own_faults.tcl FAULT ARGUMENTS
  tie-scan-input NETLIST LISTING CHAIN POSITION OUTPUT
  invert-scan-output NETLIST CHAIN OUTPUT
  drop-listed-flop LISTING CHAIN OUTPUT
  rename-instance NETLIST FROM TO OUTPUT
  load-net NETLIST SPEF INSTANCE PIN PICOFARADS OUTPUT
  drop-line FILE TEXT OUTPUT
  rename-cells NETLIST FROM_SUFFIX TO_SUFFIX OUTPUT"
  exit 2
}

proc fail {message} {
  puts "fault: $message"
  exit 1
}

proc read_text {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  file mkdir [file dirname $file]
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# Find the statement of one instance in a netlist: first and last line
proc instance_lines {lines name} {
  set escaped [expr {[regexp {[^A-Za-z0-9_]} $name] ? "\\$name" : $name}]
  set first -1
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[regexp {^\s*\S+\s+(\S+)\s*\(} [lindex $lines $index] -> instance] && $instance eq $escaped} {
      set first $index
      break
    }
  }
  if {$first < 0} {
    fail "no instance $name"
  }
  set last $first
  while {![regexp {\);\s*$} [lindex $lines $last]]} {
    incr last
  }
  return [list $first $last]
}

proc pin_net {lines range pin} {
  lassign $range first last
  set text [join [lrange $lines $first $last] " "]
  if {![regexp "\\.$pin\\(\\s*(\[^)\\s\]+)" $text -> net]} {
    fail "instance has no pin $pin"
  }
  return $net
}

proc listed_flop {listing chain position} {
  set found {}
  foreach line [split [read_text $listing] \n] {
    if {[lindex $line 0] eq $chain} {
      lappend found [lindex $line 1]
    }
  }
  if {$position >= [llength $found]} {
    fail "chain $chain of $listing has [llength $found] flops"
  }
  return [lindex $found $position]
}

set arguments [lassign $argv fault]
switch -- $fault {
  tie-scan-input {
    # Break a chain by tying one flop's scan input low
    if {[llength $arguments] != 5} usage
    lassign $arguments netlist listing chain position output
    set lines [split [read_text $netlist] \n]
    set name [listed_flop $listing $chain $position]
    set range [instance_lines $lines $name]
    set done 0
    for {set index [lindex $range 0]} {$index <= [lindex $range 1]} {incr index} {
      set line [lindex $lines $index]
      if {[regsub {\.SI\([^)]*\)} $line {.SI(1'b0)} line]} {
        lset lines $index $line
        set done 1
      }
    }
    if {!$done} {
      fail "$name has no SI pin"
    }
    write_text $output [join $lines \n]
    puts "fault: chain $chain cut at $name"
  }
  invert-scan-output {
    # Turn a chain's output buffer into an inverter
    if {[llength $arguments] != 3} usage
    lassign $arguments netlist chain output
    set text [read_text $netlist]
    if {![regsub "(\\n\\s*)BUF\[A-Za-z0-9\]*_ASAP7_75t_(R|L|SL) (scan_out_buffer_$chain )" $text \
            "\\1INVx1_ASAP7_75t_\\2 \\3" text]} {
      fail "no scan_out_buffer_$chain in $netlist"
    }
    write_text $output $text
    puts "fault: scan_out_buffer_$chain inverts"
  }
  drop-listed-flop {
    # List one flop fewer on a chain
    if {[llength $arguments] != 3} usage
    lassign $arguments listing chain output
    set lines [split [read_text $listing] \n]
    set index [lsearch -index 0 $lines $chain]
    if {$index < 0} {
      fail "no chain $chain in $listing"
    }
    write_text $output [join [lreplace $lines $index $index] \n]
    puts "fault: [lindex $lines $index 1] dropped from the listing of chain $chain"
  }
  rename-instance {
    if {[llength $arguments] != 4} usage
    lassign $arguments netlist from to output
    set text [read_text $netlist]
    if {![regsub "(\\n\\s*\\S+) $from \\(" $text "\\1 $to (" text]} {
      fail "no instance $from in $netlist"
    }
    write_text $output $text
    puts "fault: $from renamed $to"
  }
  load-net {
    # Add a ground capacitance to the net on one pin
    if {[llength $arguments] != 6} usage
    lassign $arguments netlist spef instance pin picofarads output
    set lines [split [read_text $netlist] \n]
    set net [pin_net $lines [instance_lines $lines $instance] $pin]
    set spef_lines [split [read_text $spef] \n]
    set key $net
    foreach line $spef_lines {
      if {[llength $line] == 2 && [lindex $line 1] eq $net && [string match {\**} [lindex $line 0]]} {
        set key [lindex $line 0]
        break
      }
      if {[string match {\*D_NET*} $line]} {
        break
      }
    }
    set pattern [string map {* \\* ? \\? [ \\[ ] \\]} $key]
    set start [lsearch -glob $spef_lines "\\*D_NET $pattern *"]
    if {$start < 0} {
      fail "no parasitics of net $net ($key) in $spef"
    }
    set done 0
    for {set index $start} {$index < [llength $spef_lines]} {incr index} {
      set line [lindex $spef_lines $index]
      if {[string match {\*END*} $line]} {
        break
      }
      if {!$done && [regexp {^(\d+) (\S+) ([0-9.eE+-]+)$} [string trim $line] -> number node value]} {
        lset spef_lines $index "$number $node [expr {$value + $picofarads}]"
        set done 1
      }
    }
    if {!$done} {
      fail "net $net has no ground capacitance in $spef"
    }
    write_text $output [join $spef_lines \n]
    puts "fault: $picofarads pF added to net $net"
  }
  drop-line {
    # Remove the first line that holds a text
    if {[llength $arguments] != 3} usage
    lassign $arguments file text output
    set lines [split [read_text $file] \n]
    set index [lsearch -glob $lines "*$text*"]
    if {$index < 0} {
      fail "no line with '$text' in $file"
    }
    write_text $output [join [lreplace $lines $index $index] \n]
    puts "fault: line [expr {$index + 1}] of $file dropped"
  }
  rename-cells {
    if {[llength $arguments] != 4} usage
    lassign $arguments netlist from to output
    set text [read_text $netlist]
    set count [regsub -all "_ASAP7_75t_$from " $text "_ASAP7_75t_$to " text]
    if {$count == 0} {
      fail "no cells with suffix $from in $netlist"
    }
    write_text $output $text
    puts "fault: $count cells renamed from _$from to _$to"
  }
  default usage
}
