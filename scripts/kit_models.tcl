# Kit cell models for every threshold voltage

# The kit ships Verilog for the RVT cells only. The LVT and SLVT cells
# behave alike, so their modules are the RVT text under the other name
# suffix. The primitives are defined once, with the RVT text.
lassign $argv model_dir output
if {$model_dir eq "" || $output eq ""} {
  puts stderr "usage: tclsh kit_models.tcl KIT_VERILOG_DIR OUTPUT"
  exit 2
}
set files [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_*.v]]
if {[llength $files] != 5} {
  puts "kit models: FAIL, found [llength $files] RVT model files in $model_dir, not 5"
  exit 1
}

set channel [open $output w]
set module_count 0
foreach file $files {
  set source [open $file]
  set text [read $source]
  close $source
  puts $channel $text
  incr module_count [regexp -all -line {^module } $text]

  # Keep modules only for the other suffixes
  set modules {}
  set inside 0
  foreach line [split $text \n] {
    if {[regexp {^primitive\M} $line]} {
      set inside 1
    }
    if {!$inside} {
      lappend modules $line
    }
    if {[regexp {^endprimitive\M} $line]} {
      set inside 0
    }
  }
  set modules [join $modules \n]
  foreach suffix {L SL} {
    puts $channel [string map [list _ASAP7_75t_R _ASAP7_75t_$suffix] $modules]
  }
}
close $channel
puts "kit models: [expr {3 * $module_count}] cell modules in $output"
