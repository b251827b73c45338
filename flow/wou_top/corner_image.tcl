source $::env(WOU_TOP_DIR)/outline.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(RESULTS)/3_3_place_gp.def

set part [[ord::get_db] findMaster wou_chan]
set d [outline::derive [ord::dbu_to_microns [$part getWidth]] [ord::dbu_to_microns [$part getHeight]] \
  $::env(STREET_UM)]

# ROUTING CONGESTION AT THE INNER CORNER
# The heat map comes from a global route run here, on the layers of the flow. Nets of over 200 pins
# (the clocks, resets and enables that the tree and repair will buffer) are left out, and two rounds of
# rerouting are enough for a picture: the figures come from the flow's own router.
source $::env(WOU_TOP_DIR)/fastroute.tcl
global_route -allow_congestion -skip_large_fanout_nets 200 -congestion_iterations 2
set corner_x [expr {[dict get $d die_w] / 2}]
set area [list [expr {$corner_x - 160}] 0 [expr {$corner_x + 160}] [expr {[dict get $d arm_h] + 90}]]
save_image -width 800 -area $area \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Tracks/Pref} false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {{Blockages/Placement} false} \
  -display_option {{Blockages/Routing} false} \
  $::env(IMAGE)
