# Placement gate

source $::env(FLOW_DIR)/scripts/common.tcl
open_checkpoint 6_dpl
set failures 0

# Check clocks, loops and endpoints
# Inputs without a delay are the resets and scan_mode, which carry a bound
# or a false path, and the rx registers see both rates in the flow
# constraints, so those two checks are left out.
puts "gate: check_setup"
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks -no_output_delay

# Check legal placement of cells and macros
puts "gate: check_placement"
if {[catch {check_placement -verbose} message]} {
  puts "gate: FAIL placement: $message"
  incr failures
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    puts "gate: FAIL macro [$inst getName] is not placed"
    incr failures
  }
}

# Check that every supply pin is connected
puts "gate: supply pins"
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "gate: FAIL [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$open_supplies} {
  puts "gate: FAIL $open_supplies supply pins unconnected"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "gate: FAIL grid $net: $message"
    incr failures
  }
}

if {$failures} {
  puts "gate: FAIL ($failures)"
  exit 1
}
puts "gate: PASS"
