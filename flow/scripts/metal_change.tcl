# Metal-only change on the spare cells

source $::env(FLOW_DIR)/scripts/common.tcl
read_libraries
read_db $results/0_start.odb
set block [ord::get_db_block]
set changed_nets {}

# Create a net for a spare cell's output
proc metal_add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  lappend ::changed_nets $name
}

# Connect a pin to a net, off the net that it had
proc metal_connect {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal change: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "metal change: no pin $inst_name/$pin_name or no net $net_name"
  }
  # Spare cells and their tie nets are dont_touch, and stay so once rewired
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::changed_nets [$old getName]
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  lappend ::changed_nets $net_name
}

# Apply the rewiring
set cells_before [llength [$block getInsts]]
source $::env(METAL_EDITS)
if {[llength [$block getInsts]] != $cells_before} {
  error "metal change: the cell count moved from $cells_before"
}

# Take the wires off every changed net
set changed_nets [lsort -unique $changed_nets]
set out [open $results/metal_nets.txt w]
foreach name $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $out $name
}
close $out
puts "metal change: [llength $changed_nets] nets to route again, $cells_before cells as before"

save_checkpoint 1_change
write_def $results/1_change.def
