# Picture of a layout

proc image_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc um {dbu} {
  return [expr {double($dbu) / $::dbu}]
}

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set results $::env(RESULTS_DIR)
set stage $::env(IMAGE_STAGE)
read_def [image_setting IMAGE_DEF $results/$stage.def]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Window in um
# IMAGE_COLUMN names an instance whose x span, 2 um wider on each side so
# that the channel edges show, is drawn over the die's height.
set area [image_setting IMAGE_AREA {}]
set column [image_setting IMAGE_COLUMN {}]
if {$area eq "" && $column ne ""} {
  set inst [$block findInst $column]
  if {$inst eq "NULL"} {
    error "image: no instance $column"
  }
  set box [$inst getBBox]
  set area [list [expr {[um [$box xMin]] - 2.0}] [expr {[um [$die yMin]] - 2.0}] \
    [expr {[um [$box xMax]] + 2.0}] [expr {[um [$die yMax]] + 2.0}]]
}

# Given labels
set labels {}
foreach entry [image_setting IMAGE_LABELS {}] {
  lassign $entry x y text color size
  lappend labels [list $x $y $text $color $size]
}

# Labels of instance groups
# Each entry holds a regular expression, a text with its captures (\1, or
# & for the whole name), and optionally a colour and a size. Instances
# whose names give the same text share one label at the mean of their
# centres, so a block is labelled at its centre and a module where its
# cells sit.
set groups [dict create]
foreach entry [image_setting IMAGE_LABEL_GROUPS {}] {
  lassign $entry pattern text color size
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp -- $pattern $name]} {
      continue
    }
    set label [regsub -- "^.*?(?:$pattern).*\$" $name $text]
    set box [$inst getBBox]
    dict lappend groups [list $label $color $size] \
      [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
dict for {key centres} $groups {
  lassign $key text color size
  set x 0.0
  set y 0.0
  foreach centre $centres {
    set x [expr {$x + [lindex $centre 0] / [llength $centres]}]
    set y [expr {$y + [lindex $centre 1] / [llength $centres]}]
  }
  lappend labels [list $x $y $text $color $size]
}

# Channels between neighbouring blocks
# IMAGE_CHANNELS holds a regular expression for the blocks, a text, and
# optionally a colour and a size. Each gap between two blocks that overlap
# in y is labelled at its centre and measured a quarter of the way up.
set rulers {}
lassign [image_setting IMAGE_CHANNELS {}] pattern text color size
if {$pattern ne ""} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[regexp -- $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set boxes [lsort -real -index 0 $boxes]
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    lassign $west - west_low west_edge west_high
    lassign $east east_edge east_low - east_high
    set low [expr {max($west_low, $east_low)}]
    set high [expr {min($west_high, $east_high)}]
    if {$high <= $low || $east_edge <= $west_edge} {
      continue
    }
    lappend labels [list [expr {($west_edge + $east_edge) / 2}] [expr {($low + $high) / 2}] $text $color $size]
    lappend rulers [list $west_edge $east_edge [expr {$low + ($high - $low) / 4}]]
  }
}
foreach label $labels {
  puts [format "image: label %s at %.1f %.1f um" [lindex $label 2] [lindex $label 0] [lindex $label 1]]
}

# Match the instances to highlight
# The log gives the box around each set, to choose a window from.
proc match_instances {setting} {
  set patterns [image_setting $setting {}]
  set names {}
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend names [$inst getName]
        lappend xs [um [$box xMin]] [um [$box xMax]]
        lappend ys [um [$box yMin]] [um [$box yMax]]
        break
      }
    }
  }
  if {[llength $patterns] == 0} {
    return {}
  }
  if {[llength $names] == 0} {
    puts "image: $setting matches no instance"
    return {}
  }
  puts [format "image: %s matches %d instances within %.2f %.2f %.2f %.2f um" $setting [llength $names] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  return $names
}
set highlight [match_instances IMAGE_HIGHLIGHT]
set spares [match_instances IMAGE_SPARES]

# Nets to draw in green, by exact name; a name that this layout lacks is skipped
set nets {}
foreach name [image_setting IMAGE_NETS {}] {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    lappend nets $name
  }
}
if {[llength [image_setting IMAGE_NETS {}]] > 0} {
  puts "image: IMAGE_NETS finds [llength $nets] of [llength [image_setting IMAGE_NETS {}]] nets"
}

# Draw cells, pins and signal wires without the power grid and fill
# Labels, when given, take the place of the instance names.
set width [image_setting IMAGE_WIDTH 1600]
set options [list -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false}]
if {[llength $labels] > 0} {
  lappend options -display_option {{Misc/Instances/Names} false}
}
foreach option [image_setting IMAGE_DISPLAY {}] {
  lappend options -display_option $option
}
if {$area ne ""} {
  lappend options -area $area
  set pixel [expr {([lindex $area 2] - [lindex $area 0]) / $width}]
} else {
  set pixel [expr {[um [$die dx]] / $width}]
}
set label_size [image_setting IMAGE_LABEL_SIZE [expr {max(12, $width / 100)}]]
set image [file normalize [image_setting IMAGE_FILE $results/$stage.png]]
file mkdir [file dirname $image]

# Labels, rulers and highlights exist only in the GUI, so the drawing runs
# inside it, started offscreen, which returns once the image is saved
proc draw {} {
  # Draw each label over a black outline two pixels wide, so that it
  # reads on light blocks as well as on the background
  foreach label $::labels {
    lassign $label x y text color size
    if {$color eq ""} {
      set color white
    }
    if {$size eq ""} {
      set size $::label_size
    }
    foreach {dx dy} {-2 -2 -2 2 2 -2 2 2 -2 0 2 0 0 -2 0 2} {
      gui::add_label [expr {$x + $dx * $::pixel}] [expr {$y + $dy * $::pixel}] $text center black $size
    }
    gui::add_label $x $y $text center $color $size
  }
  foreach ruler $::rulers {
    lassign $ruler west east y
    gui::add_ruler $west $y $east $y
  }

  # Highlight the named instances in yellow and the spare cells in cyan
  foreach name $::highlight {
    gui::highlight_inst $name 1
  }
  foreach name $::spares {
    gui::highlight_inst $name 2
  }
  foreach name $::nets {
    gui::highlight_net $name 0
  }

  save_image {*}$::options $::image
}
gui::show draw false
puts "image: $image"
