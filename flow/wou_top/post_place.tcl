source $::env(WOU_TOP_DIR)/outline.tcl

set block [ord::get_db_block]
set part [[ord::get_db] findMaster wou_chan]
set d [outline::derive [ord::dbu_to_microns [$part getWidth]] [ord::dbu_to_microns [$part getHeight]] \
  $::env(STREET_UM)]

# NOTCH
# Global placement spreads over the bounding box and leaves a few cells in the notch, under its
# blockage. Each goes to the nearer edge of the notch, where legalization finds it a row.
set notch_x [ord::microns_to_dbu [expr {[dict get $d die_w] / 2 - 1.0}]]
set notch_y [ord::microns_to_dbu [expr {[dict get $d arm_h] - 1.0}]]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y} continue
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  if {[$box xMin] - $notch_x < [$box yMin] - $notch_y} {
    $inst setLocation [expr {$notch_x - $width}] [$box yMin]
  } else {
    $inst setLocation [$box xMin] [expr {$notch_y - $height}]
  }
  incr moved
}
puts "post_place: $moved cells moved out of the notch"

source $::env(WOU_TOP_DIR)/repeaters.tcl
source $::env(WOU_TOP_DIR)/fabric.tcl
source $::env(WOU_TOP_DIR)/scan_trees.tcl

# Netlist for the scan shift check
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_3_place_gp.v
