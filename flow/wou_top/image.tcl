foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Blocks, pins and the density of the placed cells: single cells and the grid would not show at this size
save_image -width 800 \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Tracks/Pref} false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {{Blockages/Placement} false} \
  -display_option {{Blockages/Routing} false} \
  $::env(IMAGE)
