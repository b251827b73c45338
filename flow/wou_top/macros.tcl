source $::env(WOU_TOP_DIR)/outline.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set part [$db findMaster wou_chan]
set bank [$db findMaster fakeram_256x128]
set d [outline::derive [ord::dbu_to_microns [$part getWidth]] [ord::dbu_to_microns [$part getHeight]] \
  $::env(STREET_UM)]
set inset [dict get $d inset]
set part_w [dict get $d part_w]
set part_h [dict get $d part_h]

proc blockage {x1 y1 x2 y2} {
  return [odb::dbBlockage_create [ord::get_db_block] {*}[lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }]]
}

# PARTITIONS
set found 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $part} continue
  if {![regexp {^u_chan(\d)$} [$inst getName] -> c]} {
    error "macros: partition [$inst getName] is not one of u_chan0 to u_chan7"
  }
  place_macro -macro_name [$inst getName] -location [list [dict get $d slot_x$c] [dict get $d slot_y]] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr found
}
if {$found != 8} {
  error "macros: $found partitions, not 8"
}

# Channels between partitions are kept for the repeaters of the buses that cross them
set row_y [dict get $d slot_y]
for {set c 0} {$c < 7} {incr c} {
  set x [expr {[dict get $d slot_x$c] + $part_w}]
  [blockage $x $row_y [dict get $d slot_x[expr {$c + 1}]] [expr {$row_y + $part_h}]] setSoft
}

# Ends of the row hold no logic: their rows are too short for taps
set row_top [expr {$row_y + $part_h}]
blockage $inset $row_y [dict get $d slot_x0] $row_top
blockage [expr {[dict get $d slot_x7] + $part_w}] $row_y [expr {[dict get $d die_w] - $inset}] $row_top

# BANK FIELD
# Pairs west to east by channel, so the farthest partitions get the pairs nearest the inner corner.
# The two macros of a pair face one pin channel: lo mirrored (pins east), hi upright (pins west).
set bank_w [ord::dbu_to_microns [$bank getWidth]]
set bank_h [ord::dbu_to_microns [$bank getHeight]]
set span [expr {[dict get $d bank_ux] - [dict get $d bank_lx] - 2 * $inset}]
set pin_channel [outline::snap_down [expr {($span - 16 * $bank_w) / 8}] 0.054]
set pair_pitch [expr {2 * $bank_w + $pin_channel}]

# The row stands a band above the street, so each pin channel opens onto it. Along the upper edge of
# the arm, every park and drain wire climbed another 150 um, and the drain read of channel 7 missed by
# 580 ps.
set bank_y [outline::bank_row_y $d]
set found 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $bank} continue
  if {![regexp {^u_bank(\d)_(lo|hi)\M} [$inst getName] -> c half]} {
    error "macros: bank macro [$inst getName] belongs to no channel"
  }
  set x [expr {[dict get $d bank_lx] + $inset + $c * $pair_pitch}]
  if {$half eq "lo"} {
    set orient MY
  } else {
    set x [expr {$x + $bank_w + $pin_channel}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr found
}
if {$found != 16} {
  error "macros: $found bank macros, not 16"
}

# Pin channels are for wires only
for {set c 0} {$c < 8} {incr c} {
  set x [expr {[dict get $d bank_lx] + $inset + $c * $pair_pitch + $bank_w}]
  blockage $x $bank_y [expr {$x + $pin_channel}] [expr {$bank_y + $bank_h}]
}
