# NOTCH
# The router marked every port on the notch edges against the notch's obstructions, 12,168 markers on
# R4, which no wire can mend, and the repair on the extracted routes refuses a route with that many.
# The global routes keep out of the notch already, so its obstructions go before detailed routing and
# the route stage checks afterwards that no wire entered it. Some wires then lie within spacing of the
# notch edges (51 on R5, which the sign-off command's routing check counts), and the ECOs, whose router
# works with the obstructions back in place, move them.
source $::env(WOU_TOP_DIR)/outline.tcl
set block [ord::get_db_block]
set part [[ord::get_db] findMaster wou_chan]
set d [outline::derive [ord::dbu_to_microns [$part getWidth]] [ord::dbu_to_microns [$part getHeight]] \
  $::env(STREET_UM)]
set notch_x [ord::microns_to_dbu [expr {[dict get $d die_w] / 2}]]
set notch_y [ord::microns_to_dbu [dict get $d arm_h]]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == $notch_x && [$box yMin] == $notch_y} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed == 0} {
  error "pre_route: no obstruction of the notch found"
}
puts "pre_route: $removed obstructions of the notch removed"
