foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHAN_DEF)

# Cells, clock nets and pins of the routed partition; signal wires would cover everything at this size
save_image -width 280 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} true} \
  -display_option {{Tracks/Pref} false} \
  -display_option {{Tracks/Non Pref} false} \
  $::env(IMAGE)
