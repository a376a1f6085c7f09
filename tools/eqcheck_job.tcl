# Equivalence job for a placed level
# Usage: tclsh tools/eqcheck_job.tcl LEVEL RESULTS_DIR JOB_DIR

lassign $argv level results job_dir
set inputs $job_dir/in
file mkdir $inputs

# Copy the placed netlist without its scan outputs
# scan_out becomes an inner wire, so the chains' last buffers stay and
# only the port goes, as on the reference.
set source [open $results/6_dpl.v r]
set text [read $source]
close $source
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
set ports [regexp -all -inline {[A-Za-z_][A-Za-z0-9_$]*} [string range $header [string first "(" $header] end]]
set kept [lsearch -all -inline -not -exact $ports scan_out]
if {[llength $kept] != [llength $ports] - 1} {
  error "the netlist of $level has no port scan_out"
}
set header "[string range $header 0 [string first "(" $header]][join $kept ",\n    "])"
if {![regsub {\n\s*output\s+(\[\d+:\d+\]\s*)?scan_out;} $body "\n wire \\1scan_out;" body]} {
  error "the netlist of $level declares no output scan_out"
}
set copy [open $inputs/netlist.v w]
puts -nonewline $copy "$header$body"
close $copy

# Copy the synthesis stages as hints
file delete -force $inputs/stages
file copy $results/1_synth_stages $inputs/stages

# Let an x of the reference take any value where its findings name one
# The RTL then leaves a value open (such as a read past the end of an
# array), and the netlist may hold any value there.
set findings [open $inputs/findings.txt r]
set open_values {}
foreach line [split [read $findings] "\n"] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    lappend open_values $line
  }
}
close $findings
set golden_x [expr {[llength $open_values] ? "dont_care" : "free"}]
foreach line $open_values {
  puts "eqcheck job: the reference leaves a value open ($line), so golden_x is dont_care"
}

# Write the job
# Every clock port is listed. With several clocks the pulse rule is off,
# and scan enable is held low, so the chains' scan inputs are not read.
set libraries [lmap lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  format "'%s'" [file normalize $lib]
}]
set clocks [lmap clock {core_clk rx_full_clk rx_half_clk scan_clk} {format "'%s'" $clock}]
set job [open $job_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
puts "eqcheck job: $job_dir/job.yaml"
