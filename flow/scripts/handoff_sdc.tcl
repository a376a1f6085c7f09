# Stand-alone constraints for hand-off

set level $::env(LEVEL)
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set output $::env(HANDOFF_OUTPUT)
set commit $::env(HANDOFF_COMMIT)
set corner $::env(HANDOFF_CORNER)
puts "handoff sdc: $source_sdc into $output at $commit, corner $corner"

# Read the kit and the macros at this file's corner only
# Each corner's file is written in a session of its own, as sign-off times
# each corner in a session of its own: the register nearest the mean clock
# arrival differs between corners, so a file written with both corners
# loaded names one that is off the mean at each of them.
suppress_message STA 1212
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
  error "the libraries set units other than ps and fF"
}

# Read the routed netlist and its parasitics
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# Note every file that the source constraints read
rename ::source ::handoff_source
set sourced {}
proc ::source {args} {
  lappend ::sourced [lindex $args end]
  uplevel 1 [list ::handoff_source {*}$args]
}

# Note the source line of every exception and case analysis
# The timer keeps no comments, so the reasons that the source files give
# are copied into the header from the paragraph around each such line.
# read_sdc runs its file line by line and keeps the line number itself,
# while a file that it sources runs as a Tcl script with frame lines. The
# timer parses the text of each frame's command as a list, so the wrapper
# calls the command through concat rather than {*}.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
  set_clock_groups set_case_analysis set_disable_timing}
set exception_sites {}
proc note_site {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      set file [dict get $frame file]
      if {[string first [pwd]/ $file] == 0} {
        set file [string range $file [string length [pwd]/] end]
      }
      lappend ::exception_sites [list $file [dict get $frame line]]
      return
    }
  }
  lappend ::exception_sites [list [info script] $::sta::include_line]
}
foreach command $exception_commands {
  rename ::$command ::handoff_$command
  proc ::$command {args} "note_site; uplevel 1 \[concat ::handoff_$command \$args\]"
}

# Resolve the port budgets on the built tree
# at_mean_arrival names the register nearest the mean arrival at this
# corner.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $source_sdc} message]
set text [sta::redirect_string_end]
if {$failed || [regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $text line]} {
  puts $text
  error "reading $source_sdc failed: [expr {$failed ? $message : $line}]"
}
set_propagated_clock [all_clocks]
rename ::source {}
rename ::handoff_source ::source
foreach command $exception_commands {
  rename ::$command {}
  rename ::handoff_$command ::$command
}

# Gather the paragraph of each noted line: its comments and commands
# A line that read_sdc notes is the last of its command, which may have
# continuation lines above it.
set file_lines {}
set paragraphs {}
set noted {}
foreach site $exception_sites {
  if {[dict exists $noted $site]} {
    continue
  }
  dict set noted $site 1
  lassign $site file line
  if {![dict exists $file_lines $file]} {
    set channel [open $file]
    dict set file_lines $file [split [read $channel] \n]
    close $channel
  }
  set text [dict get $file_lines $file]
  set first [expr {$line - 1}]
  while {$first > 0 && [string trim [lindex $text $first-1]] ne ""} {
    incr first -1
  }
  set last [expr {$line - 1}]
  while {$last < [llength $text] - 1 && [string trim [lindex $text $last+1]] ne ""} {
    incr last
  }
  set start [expr {$line - 1}]
  while {$start > 0 && [string index [lindex $text $start-1] end] eq "\\"} {
    incr start -1
  }
  set command [lmap part [lrange $text $start $line-1] {string trim [string trimright $part \\]}]
  dict lappend paragraphs [list $file $first $last] [join $command " "]
}

# Write the constraints as the timer holds them
set body_file $output.body
write_sdc -no_timestamp -digits 3 $body_file
set channel [open $body_file]
set lines [split [read $channel] \n]
close $channel
file delete $body_file

# Drop one-line commands that repeat an earlier one
# A repeated command changes nothing. A session with both corners loaded
# wrote each cell derate of the SRAM's single library twice.
set body {}
set seen {}
foreach line $lines {
  if {[regexp {^set_\w+ } $line] && [string index $line end] ne "\\"} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend body $line
}

# Write the header, units and body
set constraint_files [lsort -unique [concat $source_sdc [lsearch -all -inline -not -glob $sourced /opt/*]]]
set helpers [lsort -unique [lsearch -all -inline -glob $sourced /opt/*]]
set channel [open $output w]
puts $channel "# $level [file rootname [string range [file tail $source_sdc] [string length $level]+1 end]] constraints for hand-off, $corner corner"
puts $channel "# Generated by flow/scripts/handoff_sdc.tcl at $commit from"
foreach file $constraint_files {
  puts $channel "#   $file"
}
puts $channel "# on this hand-off's final.v and $level.spef, with every clock propagated."
if {[llength $helpers]} {
  puts $channel "# The port budgets that the source counts from the mean clock arrival"
  puts $channel "# ([join $helpers {, }]) name as -reference_pin the register nearest"
  puts $channel "# that mean at the $corner corner. Time this corner with this file."
}
puts $channel "# Change the source files and run make handoff rather than edit this file."
if {[dict size $paragraphs]} {
  puts $channel "#"
  puts $channel "# Exceptions and case analysis, with the reasons that the source files give"
}
foreach key [dict keys $paragraphs] {
  lassign $key file first last
  puts $channel "#"
  puts $channel "# $file, lines [expr {$first + 1}] to [expr {$last + 1}]"
  foreach text [lrange [dict get $file_lines $file] $first $last] {
    if {[regexp {^\s*#\s?(.*)$} $text -> comment]} {
      puts $channel "#   $comment"
    }
  }
  foreach command [dict get $paragraphs $key] {
    puts $channel "#     $command"
  }
}
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel [join $body \n]
close $channel
puts "handoff sdc: wrote $output from [llength $constraint_files] files"
