# Wires in the notch, whose obstructions the route stage removed
proc notch_wires {} {
  source $::env(WOU_TOP_DIR)/outline.tcl
  set block [ord::get_db_block]
  set part [[ord::get_db] findMaster wou_chan]
  set d [outline::derive [ord::dbu_to_microns [$part getWidth]] [ord::dbu_to_microns [$part getHeight]] \
    $::env(STREET_UM)]
  set notch_x [ord::microns_to_dbu [expr {[dict get $d die_w] / 2}]]
  set notch_y [ord::microns_to_dbu [dict get $d arm_h]]
  set inside {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != 12} {
      if {$op == 4 || $op == 5} {
        lassign [$decoder getPoint] x y
        if {$x > $notch_x && $y > $notch_y} {
          lappend inside [$net getName]
          break
        }
      }
    }
  }
  return $inside
}
