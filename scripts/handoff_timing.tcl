# Hand-off timing session

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set kind $::env(CHECK_KIND)
set sdc_file $::env(CHECK_SDC)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set libraries [concat $::env(CHECK_LIBS) $::env(CHECK_MACRO_LIBS)]
set lefs $::env(CHECK_LEFS)
set table_file $::env(CHECK_TABLE)
set session "$level $mode $corner $kind"

file mkdir [file dirname $table_file]
set table [open $table_file w]

proc record {name value} {
  puts $::table "$name\t$value"
  flush $::table
}

proc give_up {step message} {
  puts "FAIL $::session $step: $message"
  record FAIL "$step: $message"
  close $::table
  exit 1
}

# Run a read step and give up on an error or any warning
proc read_step {step script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    give_up $step $message
  }
  if {[regexp -line {^.*(WARNING|ERROR|Warning:|Error:).*$} $text line]} {
    give_up $step [string trim $line]
  }
}

# Check the inputs
if {$kind ni {source handoff}} {
  give_up inputs "unknown kind '$kind'"
}
foreach file [concat $libraries $lefs $netlist $spef $sdc_file] {
  if {![file readable $file] || [file size $file] == 0} {
    give_up inputs "cannot read $file"
  }
}
puts "handoff check $session: $sdc_file on $netlist"

# Read the libraries, the netlist and its parasitics
# The kit's libraries put timing groups on some output ports, which the
# timer skips with a warning (STA-1212), so that warning alone is let pass.
suppress_message STA 1212
read_step liberty {
  foreach library $::libraries {
    read_liberty $library
  }
}
read_step netlist {
  foreach lef $::lefs {
    read_lef $lef
  }
  read_verilog $::netlist
  link_design $::level
}
read_step parasitics {
  read_spef $::spef
}

# Read the constraints
# The source files count their port budgets from the built tree. A
# hand-off file must read alone, so any file that it sources fails.
if {$kind eq "source"} {
  set ::clock_tree_built 1
  read_step read_sdc {
    read_sdc $::sdc_file
  }
  set_propagated_clock [all_clocks]
} else {
  rename ::source ::handoff_source
  proc ::source {args} {
    error "sources [lindex $args end]"
  }
  read_step read_sdc {
    read_sdc $::sdc_file
  }
  rename ::source {}
  rename ::handoff_source ::source
}

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# Give the worst slack of the paths that the options select, or none
proc worst {side args} {
  set worst none
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [ps [$path slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup and hold, overall, by capture clock and at the ports
foreach {check side} {setup max hold min} {
  set slack [worst $side]
  record $check $slack
  puts "handoff check $session: $check $slack ps"
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    record "$check to $clock" [worst $side -to [get_clocks $clock]]
  }
  record "$check from inputs" [worst $side -from [all_inputs]]
  record "$check to outputs" [worst $side -to [all_outputs]]
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
              -unique_paths_to_endpoint]
  record "$check endpoints" [llength $ends]
}

# Count what check_setup finds unconstrained
with_output_to_variable text {check_setup}
set findings [lmap line [split [string trim $text] \n] {string trim $line}]
record "check_setup" [expr {[llength $findings] ? [join $findings {; }] : "clean"}]

record END PASS
close $table
puts "handoff check $session: done"
