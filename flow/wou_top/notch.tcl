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

# The notch as a routing obstruction on every layer, for the routers of the ECOs: the final stage removes
# the floorplan's, and without them wires were laid within spacing of the notch edges
proc notch_obstruct {} {
  source $::env(WOU_TOP_DIR)/outline.tcl
  set block [ord::get_db_block]
  set part [[ord::get_db] findMaster wou_chan]
  set d [outline::derive [ord::dbu_to_microns [$part getWidth]] [ord::dbu_to_microns [$part getHeight]] \
    $::env(STREET_UM)]
  set box [lmap value [list [expr {[dict get $d die_w] / 2}] [dict get $d arm_h] [dict get $d die_w] [dict get $d die_h]] {
    ord::microns_to_dbu $value
  }]
  set made {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend made [odb::dbObstruction_create $block $layer {*}$box]
    }
  }
  return $made
}
