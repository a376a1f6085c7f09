# Small placed designs for the floorplan check

lassign $argv out_dir core_chain_flops
if {$out_dir eq ""} {
  puts stderr "usage: tclsh small_designs.tcl OUTPUT_DIR \[CORE_CHAIN_FLOPS\]"
  exit 2
}
if {$core_chain_flops eq ""} {
  set core_chain_flops 1100
}
file mkdir $out_dir

set site_width 54
set row_height 270
set margin 1080
set widths {
  SDFHx1_ASAP7_75t_R 1350 SDFLx1_ASAP7_75t_R 1350 DFFASRHQNx1_ASAP7_75t_R 1404
  AO22x2_ASAP7_75t_R 540 AND2x2_ASAP7_75t_R 324 OR2x2_ASAP7_75t_R 324
  INVx1_ASAP7_75t_R 162 BUFx2_ASAP7_75t_R 270 BUFx4_ASAP7_75t_R 378
  ICGx1_ASAP7_75t_R 1458 TAPCELL_ASAP7_75t_R 108
}

# Collect a design
proc new_design {} {
  set ::components {}
  set ::pins {}
  set ::nets {}
  set ::fixed {}
}

proc connect {net inst pin} {
  dict lappend ::nets $net "( $inst $pin )"
}

proc cell {name master args} {
  lappend ::components [list $name $master]
  foreach {pin net} $args {
    connect $net $name $pin
  }
}

proc pin {name direction layer box x y} {
  lappend ::pins [list $name $direction $layer $box $x $y]
  connect $name PIN $name
}

proc macro {name master x y orient} {
  lappend ::fixed [list $name $master $x $y $orient]
}

# Stitch flops, each given as name, master and clock net, into a chain
proc chain {index flops} {
  set previous "scan_in\[$index\]"
  foreach {name master clock} $flops {
    cell $name $master CLK $clock SI $previous SE scan_en
    set previous "scan_$name"
    connect $previous $name QN
  }
  cell scan_out_buffer_$index BUFx2_ASAP7_75t_R A $previous Y "scan_out\[$index\]"
}

proc cell_area {} {
  set area 0
  foreach entry $::components {
    incr area [expr {[dict get $::widths [lindex $entry 1]] * $::row_height}]
  }
  return [expr {$area / 1e6}]
}

# Pack the cells into rows from the south-west corner of the core
proc place_cells {core_x core_y core_width} {
  set placed {}
  set x $core_x
  set row 0
  foreach entry $::components {
    lassign $entry name master
    set width [dict get $::widths $master]
    if {$x + $width > $core_x + $core_width} {
      set x $core_x
      incr row
    }
    set orient [expr {$row % 2 ? "FS" : "N"}]
    lappend placed [list $name $master $x [expr {$core_y + $row * $::row_height}] $orient]
    incr x $width
  }
  return $placed
}

proc write_def {file design die_width die_height rows row_sites placed supply_layer} {
  set out [open $file w]
  puts $out "VERSION 5.8 ;"
  puts $out "DIVIDERCHAR \"/\" ;"
  puts $out "BUSBITCHARS \"\[\]\" ;"
  puts $out "DESIGN $design ;"
  puts $out "UNITS DISTANCE MICRONS 1000 ;"
  puts $out "DIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
  for {set row 0} {$row < $rows} {incr row} {
    set orient [expr {$row % 2 ? "FS" : "N"}]
    puts $out "ROW ROW_$row asap7sc7p5t $::margin [expr {$::margin + $row * $::row_height}] $orient\
      DO $row_sites BY 1 STEP $::site_width 0 ;"
  }
  puts $out "COMPONENTS [expr {[llength $placed] + [llength $::fixed]}] ;"
  foreach entry $::fixed {
    lassign $entry name master x y orient
    puts $out "    - $name $master + FIXED ( $x $y ) $orient ;"
  }
  foreach entry $placed {
    lassign $entry name master x y orient
    puts $out "    - $name $master + PLACED ( $x $y ) $orient ;"
  }
  puts $out "END COMPONENTS"
  set half_width [expr {$die_width / 2 - $::margin}]
  set supplies [list VDD POWER [expr {$die_height / 2}] VSS GROUND [expr {$die_height / 2 + 2700}]]
  puts $out "PINS [expr {[llength $::pins] + 2}] ;"
  foreach {supply use y} $supplies {
    puts $out "    - $supply + NET $supply + SPECIAL + DIRECTION INOUT + USE $use"
    puts $out "      + PORT"
    puts $out "        + LAYER $supply_layer ( -$half_width -144 ) ( $half_width 144 )"
    puts $out "        + FIXED ( [expr {$die_width / 2}] $y ) N ;"
  }
  foreach entry $::pins {
    lassign $entry name direction layer box x y
    puts $out "    - $name + NET $name + DIRECTION $direction + USE SIGNAL"
    puts $out "      + PORT"
    puts $out "        + LAYER $layer ( [lindex $box 0] [lindex $box 1] ) ( [lindex $box 2] [lindex $box 3] )"
    puts $out "        + FIXED ( $x $y ) N ;"
  }
  puts $out "END PINS"
  puts $out "SPECIALNETS 2 ;"
  foreach {supply use y} $supplies {
    puts $out "    - $supply ( PIN $supply ) ( * $supply ) + USE $use"
    puts $out "      + ROUTED $supply_layer 288 + SHAPE STRIPE ( $::margin $y ) ( [expr {$die_width - $::margin}] $y ) ;"
  }
  puts $out "END SPECIALNETS"
  puts $out "NETS [dict size $::nets] ;"
  dict for {net connections} $::nets {
    puts $out "    - $net [join $connections { }] + USE SIGNAL ;"
  }
  puts $out "END NETS"
  puts $out "END DESIGN"
  close $out
}

# Partition: clock mux and trees
new_design
cell u_rx_clock_mux.u_full_clk_inv INVx1_ASAP7_75t_R A rx_full_clk Y rx_full_clk_n
cell u_rx_clock_mux.u_half_clk_inv INVx1_ASAP7_75t_R A rx_half_clk Y rx_half_clk_n
cell u_rx_clock_mux.u_full_en2 DFFASRHQNx1_ASAP7_75t_R CLK rx_full_clk_n QN full_on
cell u_rx_clock_mux.u_half_en2 DFFASRHQNx1_ASAP7_75t_R CLK rx_half_clk_n QN half_on
cell u_rx_clock_mux.u_full_and AND2x2_ASAP7_75t_R A rx_full_clk B full_on Y full_gated
cell u_rx_clock_mux.u_half_and AND2x2_ASAP7_75t_R A rx_half_clk B half_on Y half_gated
cell u_rx_clock_mux.u_rate_or OR2x2_ASAP7_75t_R A full_gated B half_gated Y rate_clk
cell u_rx_clock_mux.u_scan_inv INVx1_ASAP7_75t_R A scan_mode Y scan_mode_n
cell u_rx_clock_mux.u_scan_mux AO22x2_ASAP7_75t_R A1 rate_clk A2 scan_mode_n B1 scan_clk B2 scan_mode Y rx_clk
cell clkbuf_rx BUFx4_ASAP7_75t_R A rx_clk Y rx_clk_tree
cell clkbuf_core BUFx4_ASAP7_75t_R A core_clk Y core_clk_tree
cell u_elastic_buffer.u_clock_gate.u_icg ICGx1_ASAP7_75t_R CLK core_clk_tree ENA ctl_arm GCLK core_clk_gated
cell u_core_reset_sync.u_first DFFASRHQNx1_ASAP7_75t_R CLK core_clk_tree D core_rst_n QN core_first

# Partition: rx chains, capture flops first
for {set chain 0} {$chain < 5} {incr chain} {
  set lane [expr {$chain % 4}]
  set flops {}
  foreach bit [expr {$chain < 4 ? {0 1} : {2 3}}] {
    set name "gen_lane\\\[$lane\\\].u_lane_align.capture\\\[$bit\\\]\$_DFF_N_"
    lappend flops $name SDFLx1_ASAP7_75t_R rx_clk_tree
    connect "lane_data\[[expr {32 * $lane + $bit}]\]" $name D
  }
  for {set bit 0} {$bit < 3} {incr bit} {
    set word [expr {3 * $chain + $bit}]
    lappend flops "gen_lane\\\[$lane\\\].u_lane_deskew.word\\\[$word\\\]\$_DFF_P_" SDFHx1_ASAP7_75t_R rx_clk_tree
  }
  chain $chain $flops
}

# Partition: core chain, half behind the clock gate, with a synchronizer
set flops {}
for {set bit 0} {$bit < $core_chain_flops} {incr bit} {
  set clock [expr {$bit < $core_chain_flops / 2 ? "core_clk_tree" : "core_clk_gated"}]
  if {$bit == 1} {
    lappend flops "u_elastic_buffer.u_arm_sync.meta\$_DFF_P_" SDFHx1_ASAP7_75t_R $clock
  } else {
    lappend flops "u_elastic_buffer.eb_data\\\[$bit\\\]\$_DFF_P_" SDFHx1_ASAP7_75t_R $clock
  }
}
chain 5 $flops

# Partition: outline at 58% over 48 rows, taps at the row ends
set rows 48
set row_sites [expr {int(ceil([cell_area] / 0.58 / ($rows * $row_height / 1000.0) * 1000 / $site_width))}]
set core_width [expr {$row_sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$rows * $row_height + 2 * $margin}]
set placed [place_cells $margin $margin [expr {$core_width - 2 * 108}]]
for {set row 0} {$row < $rows} {incr row} {
  set orient [expr {$row % 2 ? "FS" : "N"}]
  set y [expr {$margin + $row * $row_height}]
  lappend placed [list TAP_${row}_west TAPCELL_ASAP7_75t_R [expr {$margin + $core_width - 216}] $y $orient]
  lappend placed [list TAP_${row}_east TAPCELL_ASAP7_75t_R [expr {$margin + $core_width - 108}] $y $orient]
}

# Partition: lanes and their clocks on the north edge, the rest south
set north {rx_full_clk rx_half_clk}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend north "lane_data\[$bit\]"
}
set x [expr {$die_width / 2 - 64 * 216}]
foreach name $north {
  pin $name INPUT M5 {-12 -42 12 42} $x [expr {$die_height - 42}]
  incr x 216
}
set south {scan_clk scan_mode scan_en core_rst_n rx_rst_n ctl_arm core_clk sts_lock eb_valid eb_start}
for {set chain 0} {$chain < 6} {incr chain} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set x [expr {$die_width / 2 - 10 * 216}]
foreach name $south {
  set direction [expr {[string match scan_out* $name] || [string match sts_* $name] || [string match eb_* $name] ? "OUTPUT" : "INPUT"}]
  pin $name $direction M5 {-12 -42 12 42} $x 42
  incr x 216
}
write_def $out_dir/dla_link.def dla_link $die_width $die_height $rows $row_sites $placed M6
puts "small_designs: $out_dir/dla_link.def, [format %.1f [cell_area]] um2 of cells, $core_chain_flops flops on chain 5"

# Partition abstract: 30 x 14 um, lane pins on top, scan pins below
set part_width 30000
set part_height 14040
set lef [open $out_dir/dla_link_small.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO dla_link\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN dla_link 0 0 ;\n  SIZE [expr {$part_width / 1000.0}] BY [expr {$part_height / 1000.0}] ;"
set part_pins {}
set x 9000
foreach name {rx_full_clk rx_half_clk lane_data[0] lane_data[1] lane_data[2] lane_data[3]} {
  lappend part_pins $name INPUT $x top
  incr x 384
}
set x 8000
foreach name {core_clk scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]} {
  lappend part_pins $name [expr {[string match scan_out* $name] ? "OUTPUT" : "INPUT"}] $x bottom
  incr x 432
}
set part_pin_x {}
foreach {name direction x side} $part_pins {
  dict set part_pin_x $name $x
  set y0 [expr {$side eq "top" ? $part_height - 84 : 0}]
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;"
  puts $lef "        RECT [expr {($x - 12) / 1000.0}] [expr {$y0 / 1000.0}] [expr {($x + 12) / 1000.0}] [expr {($y0 + 84) / 1000.0}] ;"
  puts $lef "    END\n  END $name"
}
foreach {supply use y} {VDD POWER 5000 VSS GROUND 10000} {
  puts $lef "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  puts $lef "        RECT 1.08 [expr {($y - 144) / 1000.0}] 28.92 [expr {($y + 144) / 1000.0}] ;"
  puts $lef "    END\n  END $supply"
}
puts $lef "  OBS\n    LAYER M1 ;\n      RECT 0 0 [expr {$part_width / 1000.0}] [expr {$part_height / 1000.0}] ;\n  END\nEND dla_link\n\nEND LIBRARY"
close $lef

# Top: partitions in a row over the SRAM pairs
new_design
set sram_width 8360
set sram_height 33600
set channel 10152
set step [expr {$part_width + $channel}]
set part_x0 5184
set part_y [expr {$margin + $sram_height + 2160}]
set die_width [expr {$part_x0 + 3 * $step + $part_width + 5184}]
set die_width [expr {int(ceil($die_width / double($site_width))) * $site_width}]
set rows [expr {int(ceil(($part_y + $part_height - $margin) / double($row_height)))}]
set die_height [expr {$part_y + $part_height + 2000}]
set row_sites [expr {($die_width - 2 * $margin) / $site_width}]
for {set link 0} {$link < 4} {incr link} {
  set x [expr {$part_x0 + $link * $step}]
  macro u_link$link dla_link $x $part_y N
  set middle [expr {$x + $part_width / 2}]
  macro u_delay_line$link.u_sram_low.u_macro fakeregfile_128x64 [expr {$middle - 6048 - $sram_width}] $margin FN
  macro u_delay_line$link.u_sram_high.u_macro fakeregfile_128x64 [expr {$middle + 6048}] $margin N
  dict set link_x $link $x
}

# Top: clock muxes and the scan chains of the top
foreach {mux clock tree} {u_core_clock_mux core_clk core_tree u_hclk_mux hclk hclk_tree} {
  cell $mux.u_scan_inv INVx1_ASAP7_75t_R A scan_mode Y ${mux}_scan_mode_n
  cell $mux.u_scan_mux AO22x2_ASAP7_75t_R A1 $clock A2 ${mux}_scan_mode_n B1 scan_clk B2 scan_mode Y $tree
}
cell u_hclk_reset_sync.u_first DFFASRHQNx1_ASAP7_75t_R CLK hclk_tree QN hclk_first
for {set chain 24} {$chain < 29} {incr chain} {
  set link [expr {$chain - 24}]
  set flops {}
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend flops "u_delay_line$link.mesh_data_q\\\[$bit\\\]\$_DFF_P_" SDFHx1_ASAP7_75t_R core_tree
  }
  chain $chain $flops
}
chain 29 [list \
  "u_regs.link_q\\\[0\\\]\$_DFFE_PP_" SDFHx1_ASAP7_75t_R hclk_tree \
  "u_regs.u_config_ack_sync.meta\$_DFF_P_" SDFHx1_ASAP7_75t_R hclk_tree \
  "u_regs.link_q\\\[1\\\]\$_DFFE_PP_" SDFHx1_ASAP7_75t_R hclk_tree]

# Top: partition chains pass to the top's scan pins through buffers
for {set link 0} {$link < 4} {incr link} {
  connect core_tree u_link$link core_clk
  for {set part 0} {$part < 6} {incr part} {
    set chain [expr {6 * $link + $part}]
    cell scan_in_buffer_$chain BUFx2_ASAP7_75t_R A "scan_in\[$chain\]" Y scan_in_net_$chain
    connect scan_in_net_$chain u_link$link "scan_in\[$part\]"
    connect scan_out_net_$chain u_link$link "scan_out\[$part\]"
    cell scan_out_buffer_$chain BUFx2_ASAP7_75t_R A scan_out_net_$chain Y "scan_out\[$chain\]"
  }
}
set placed [place_cells $margin $margin [expr {$part_x0 - 2 * $margin - 1000}]]

# Top: each link's PHY pins over its lane pins, mesh pins beside them
set pin_y [expr {$die_height - 42}]
for {set link 0} {$link < 4} {incr link} {
  set x [dict get $link_x $link]
  pin rx_full_clk_$link INPUT M5 {-12 -42 12 42} [expr {$x + [dict get $part_pin_x rx_full_clk]}] $pin_y
  connect rx_full_clk_$link u_link$link rx_full_clk
  pin rx_half_clk_$link INPUT M5 {-12 -42 12 42} [expr {$x + [dict get $part_pin_x rx_half_clk]}] $pin_y
  connect rx_half_clk_$link u_link$link rx_half_clk
  for {set bit 0} {$bit < 4} {incr bit} {
    pin "phy_data_$link\[$bit\]" INPUT M5 {-12 -42 12 42} [expr {$x + [dict get $part_pin_x "lane_data\[$bit\]"]}] $pin_y
    connect "phy_data_$link\[$bit\]" u_link$link "lane_data\[$bit\]"
  }
  set mesh_x [expr {$x + 12000}]
  foreach name [list "mesh_data_$link\[0\]" "mesh_data_$link\[1\]" mesh_valid_$link mesh_start_$link] {
    pin $name OUTPUT M7 {-16 -35 16 35} $mesh_x [expr {$die_height - 35}]
    incr mesh_x 384
  }
}

# Top: AHB, resets, sync and scan on the west edge, core_clk south
set west {hclk hresetn core_rst_n rx_rst_n sync_in hsel haddr[0] haddr[1] htrans[0] htrans[1]
  hwrite hsize[0] hwdata[0] hwdata[1] hready hrdata[0] hrdata[1] hreadyout hresp irq
  scan_clk scan_mode scan_en}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set y 4000
foreach name $west {
  set direction [expr {[regexp {^(hrdata|hreadyout|hresp|irq|scan_out)} $name] ? "OUTPUT" : "INPUT"}]
  pin $name $direction M4 {-42 -12 42 12} 42 $y
  incr y 240
}
set middle [expr {$die_width / 2}]
pin core_clk INPUT M5 {-12 -42 12 42} [expr {$middle - $middle % 48}] 42
write_def $out_dir/dla_top.def dla_top $die_width $die_height $rows $row_sites $placed M9
puts "small_designs: $out_dir/dla_top.def and $out_dir/dla_link_small.lef"
