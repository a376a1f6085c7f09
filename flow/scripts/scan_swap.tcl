# Scan swap

source $::env(FLOW_DIR)/scripts/common.tcl
open_checkpoint 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Replace each plain flop by its scan twin
# The twins have two more pins, so each flop is made anew under its own
# name and takes over the nets of the old one. Scan enable and scan in
# stay open until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend kept "[$inst getName] [$master getName]"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
global_connect

# Allow only the clock mux enables and the first reset stages to stay plain
set non_scan [open $reports/3_scan_non_scan.txt w]
foreach entry $kept {
  puts $non_scan $entry
  if {![string match DFFASRHQNx1_* [lindex $entry 1]]} {
    error "flop without a scan twin: $entry"
  }
}
close $non_scan
puts "scan swap: $swapped flops swapped, [llength $kept] stay plain"

# Save the scan netlist
save_checkpoint 3_scan
