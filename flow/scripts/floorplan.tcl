# Floorplan

source $::env(FLOW_DIR)/scripts/common.tcl

# Read the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $results/1_synth.v
link_design $level
read_constraints

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Place ports along the north or south edge at a pitch
# The anchor port, or the middle of the list, goes to x_middle, and every
# pin lands on a track of its layer.
proc place_edge_pins {edge layer pitch ports anchor x_middle} {
  set tracks [$::block findTrackGrid [$::tech findLayer $layer]]
  set track_x [$tracks getGridX]
  set offset [microns [lindex $track_x 0]]
  set track_pitch [microns [expr {[lindex $track_x 1] - [lindex $track_x 0]}]]
  set y [expr {$edge eq "north" ? $::die_height : 0}]
  set index [lsearch -exact $ports $anchor]
  if {$index < 0} {
    set index [expr {([llength $ports] - 1) / 2.0}]
  }
  set position 0
  foreach port $ports {
    set x [expr {$x_middle + ($position - $index) * $pitch}]
    set x [expr {$offset + [snap [expr {$x - $offset}] $track_pitch]}]
    if {$x < $::core_margin || $x > $::die_width - $::core_margin} {
      error "pin $port at x $x lies outside the $edge edge"
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend ::placed_ports $port
    incr position
  }
}

# Measure the cell area as it will be after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Size the outline
# A partition's core follows from its cell area at the target
# utilization. The top's outline follows from the partitions in a row
# and the strip below them.
if {[info exists core_utilization]} {
  set core_area [expr {$cell_area / $core_utilization}]
  set core_height [expr {[snap [expr {sqrt($core_area * $core_aspect)}] $row_height]}]
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set core_box [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
} else {
  set partition [$db findMaster $partition_master]
  set partition_width [microns [$partition getWidth]]
  set partition_height [microns [$partition getHeight]]
  # Keep partitions on the top's tracks: x on 0.432 um (M5 and sites), y on 0.192 um (M4 and M6)
  set partition_step [expr {ceil(($partition_width + $partition_channel) / 0.432) * 0.432}]
  set partition_x0 [expr {ceil($end_space / 0.432) * 0.432}]
  set partition_y [expr {ceil(($core_margin + $strip_height) / 0.192) * 0.192}]
  set die_width [expr {$partition_x0 + ($partition_count - 1) * $partition_step + $partition_width + $end_space}]
  set die_width [expr {ceil($die_width / $site_width) * $site_width}]
  set die_height [expr {$partition_y + $partition_height + $north_gap}]
  # Take rows up into the gap above the partitions, where the buffers of the
  # north ports stand next to their pins
  set core_top [expr {$core_margin + floor(($die_height - $north_row_margin - $core_margin) / $row_height) * $row_height}]
  set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
}
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the partitions and the SRAM pairs
set partition_names {}
if {[info exists partition_master]} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend partitions [$inst getName]
    }
  }
  set partitions [lsort -dictionary $partitions]
  if {[llength $partitions] != $partition_count} {
    error "found [llength $partitions] partitions, not $partition_count"
  }
  for {set link 0} {$link < $partition_count} {incr link} {
    set instance [lindex $partitions $link]
    set x [expr {$partition_x0 + $link * $partition_step}]
    place_macro -macro_name $instance -location [list $x $partition_y] -orientation R0 -exact
    set middle [expr {$x + $partition_width / 2.0}]
    set sram_width [microns [[[$block findInst [format $sram_low $link]] getMaster] getWidth]]
    # Lift the SRAMs onto the grid of their pin layer's tracks, or the
    # router finds no way into their pins
    set sram_y [lindex $core_box 1]
    set sram_master [[$block findInst [format $sram_low $link]] getMaster]
    set pin_mterm [$sram_master findMTerm rdata_out\[0\]]
    set pin_box [lindex [[lindex [$pin_mterm getMPins] 0] getGeometry] 0]
    set pin_layer [$pin_box getTechLayer]
    set track_y [[$block findTrackGrid $pin_layer] getGridY]
    set track_offset [microns [lindex $track_y 0]]
    set track_pitch [microns [expr {[lindex $track_y 1] - [lindex $track_y 0]}]]
    set pin_middle [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set sram_y [expr {$track_offset - $pin_middle + ceil(($sram_y + $pin_middle - $track_offset) / $track_pitch) * $track_pitch}]
    set low_x [snap [expr {$middle - $sram_channel / 2.0 - $sram_width}] 0.048]
    # Give the west-facing SRAM's pins the same phase on the M3 and M5
    # track grids (0.144 um) as the mirrored SRAM's east-facing pins. A pin
    # column right under an M5 track is entered by vias from above, whose
    # landings come too close to the SRAM's own M4 supply rails, and the
    # mirrored column routes clean.
    set pin_phase [expr {$low_x + $sram_width - [microns [expr {[$pin_box xMax] - [$pin_box xMin]}]]}]
    set high_x [expr {$pin_phase + round(($middle + $sram_channel / 2.0 - $pin_phase) / 0.144) * 0.144}]
    place_macro -macro_name [format $sram_low $link] -location [list $low_x $sram_y] -orientation MY -exact
    place_macro -macro_name [format $sram_high $link] -location [list $high_x $sram_y] -orientation R0 -exact
    # Keep vias off each pin column, between the pin edge and the SRAM's
    # M4 obstruction, so that every pin is entered along M4 from the
    # channel. A via there lands within end-of-line spacing of the
    # obstruction or of the SRAM's own supply rails.
    if {[info exists sram_pin_via_keepout]} {
      lassign $sram_pin_via_keepout via_layer depth
      set depth_dbu [expr {round($depth * $dbu)}]
      foreach name [list [format $sram_low $link] [format $sram_high $link]] {
        set box [[$block findInst $name] getBBox]
        if {[[$block findInst $name] getOrient] eq "MY"} {
          set x_low [expr {[$box xMax] - $depth_dbu}]
          set x_high [$box xMax]
        } else {
          set x_low [$box xMin]
          set x_high [expr {[$box xMin] + $depth_dbu}]
        }
        odb::dbObstruction_create $block [$tech findLayer $via_layer] $x_low [$box yMin] $x_high [$box yMax]
      }
    }
    dict set partition_names $link $instance
  }
}

# Take the rows out of the channels beside the partitions
# Below M7 a wire there has no way out sideways, so logic that the placer
# spills into them stops global routing.
if {[info exists partition_master]} {
  set band_low [expr {round($partition_y * $dbu)}]
  set band_high [expr {round(($partition_y + $partition_height) * $dbu)}]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_low && [$box yMax] <= $band_high} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "rows: $removed removed beside the partitions"
}

# Record the outline
set core_width [expr {[lindex $core_box 2] - [lindex $core_box 0]}]
set core_height [expr {[lindex $core_box 3] - [lindex $core_box 1]}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
}
set free_area [expr {$core_width * $core_height - $macro_area}]
set outline [open $reports/2_floorplan_outline.txt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "core_um %.3f x %.3f" $core_width $core_height]
puts $outline [format "die_um %.3f x %.3f" $die_width $die_height]
puts $outline [format "utilization_of_free_core %.3f" [expr {$cell_area / $free_area}]]
close $outline

# Place the pins by edge and order
set placed_ports {}
if {[info exists north_pins]} {
  set middle [expr {$die_width / 2.0}]
  place_edge_pins north $pin_layer $north_pin_pitch [ordered_ports $north_pins] $north_anchor $middle
  place_edge_pins south $pin_layer $south_pin_pitch [ordered_ports $south_pins] $south_anchor $middle
} else {
  # Line each link's PHY pins up with its partition's lane pins
  dict for {link name} $partition_names {
    set instance [$block findInst $name]
    lassign [$instance getLocation] origin_x origin_y
    set top_ports [ordered_ports [lmap pattern $phy_pins {format $pattern $link}]]
    set partition_ports [ordered_ports $partition_phy_pins \
      [lmap mterm [[$instance getMaster] getMTerms] {$mterm getName}]]
    set first_x {}
    foreach top_port $top_ports partition_port $partition_ports {
      set mterm [[$instance getMaster] findMTerm $partition_port]
      set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set x [microns [expr {$origin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      place_pin -pin_name $top_port -layer $phy_pin_layer -location [list $x $die_height] -force_to_die_boundary
      lappend placed_ports $top_port
      lappend first_x $x
    }
    set phy_pitch [expr {([lindex $first_x end] - [lindex $first_x 0]) / ([llength $first_x] - 1)}]
    set mesh_ports [ordered_ports [lmap pattern $mesh_pins {format $pattern $link}]]
    set mesh_middle [expr {([lindex $first_x 0] + [lindex $first_x end]) / 2.0 + $phy_pitch / 2.0}]
    place_edge_pins north $mesh_pin_layer $phy_pitch $mesh_ports {} $mesh_middle
  }
  place_edge_pins south $south_pin_layer 0.048 [ordered_ports $south_pins] {} [expr {$die_width / 2.0}]

  # Stack the west pins along the strip
  set tracks [$block findTrackGrid [$tech findLayer $west_pin_layer]]
  set track_y [$tracks getGridY]
  set offset [microns [lindex $track_y 0]]
  set track_pitch [microns [expr {[lindex $track_y 1] - [lindex $track_y 0]}]]
  set west_ports [ordered_ports $west_pins]
  set y_middle [expr {($core_margin + $partition_y) / 2.0}]
  set position 0
  foreach port $west_ports {
    set y [expr {$y_middle + ([llength $west_ports] / 2.0 - $position) * $west_pin_pitch}]
    set y [expr {$offset + [snap [expr {$y - $offset}] $track_pitch]}]
    place_pin -pin_name $port -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
    lappend placed_ports $port
    incr position
  }
}
set all_ports [lmap port [get_ports *] {get_full_name $port}]
if {[llength [lsort -unique $placed_ports]] != [llength $placed_ports]
    || [llength $placed_ports] != [llength $all_ports]} {
  error "pins placed [llength $placed_ports] of [llength $all_ports] ports, or some twice"
}

# Insert tap cells
set halo [expr {[info exists macro_halo] ? $macro_halo : 0}]
set halo_x [expr {[info exists macro_halo_x] ? $macro_halo_x : $halo}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo

# Put back the rows in the gap above the partitions
# The taps' halo cuts the rows next to every macro, which keeps the
# partitions' south pins clear, but the gap above them holds the buffers
# of the north ports. One row is left free above each partition, or the
# supply vias on its rail leave the lane wires no room to reach the pins.
# Each row gets taps at its ends and at the taps' pitch.
set tap_master [$db findMaster $tap_cell]
set tap_count 0
dict for {link name} $partition_names {
  set box [[$block findInst $name] getBBox]
  set x_low [expr {int(ceil(double([$box xMin]) / [$site getWidth])) * [$site getWidth]}]
  set x_high [expr {int(floor(double([$box xMax]) / [$site getWidth])) * [$site getWidth]}]
  set sites [expr {($x_high - $x_low) / [$site getWidth]}]
  set row_base [expr {round([lindex $core_box 1] * $dbu)}]
  set row_step [$site getHeight]
  set index [expr {int(ceil(double([$box yMax] - $row_base) / $row_step)) + 1}]
  while {$row_base + ($index + 1) * $row_step <= round($core_top * $dbu)} {
    set y [expr {$row_base + $index * $row_step}]
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block ROW_${name}_$index $site $x_low $y $orient HORIZONTAL $sites [$site getWidth]
    set tap_width [$tap_master getWidth]
    set tap_step [expr {int($tap_distance * $dbu / [$site getWidth]) * [$site getWidth]}]
    set tap_places {}
    for {set x $x_low} {$x < $x_high - $tap_width} {incr x $tap_step} {
      lappend tap_places $x
    }
    lappend tap_places [expr {$x_high - $tap_width}]
    foreach x $tap_places {
      set tap [odb::dbInst_create $block $tap_master TAP_${name}_${index}_$tap_count]
      $tap setOrient $orient
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
      incr tap_count
    }
    incr index
  }
}
if {$tap_count} {
  puts "rows above the partitions: $tap_count taps"
}

# Build the power grid
source $::env(FLOW_DIR)/scripts/power_grid_$level.tcl
check_power_grid -net VDD
check_power_grid -net VSS

# Keep the top's supply wires off the partitions' own layers
foreach name [dict values $partition_names] {
  set box [[$block findInst $name] getBBox]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getRoutingLevel]
        if {$layer <= 6 && [$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax]
            && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
          error "[$net getName] wire on M$layer crosses partition $name"
        }
      }
    }
  }
}

# Save the floorplan
save_checkpoint 2_floorplan
