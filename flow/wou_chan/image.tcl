foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHAN_DEF)

# Pins and the density of the placed cells on a 3 um grid; single cells and wires would not show at
# this size
gui::set_heatmap Placement GridX 3
gui::set_heatmap Placement GridY 3
gui::set_heatmap Placement rebuild
save_image -width 400 \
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
