# Picture of the placed layout

set results $::env(RESULTS_DIR)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $results/6_dpl.def

# Draw cells and pins without the power grid
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $results/6_dpl.png
