source $::env(WOU_TOP_DIR)/outline.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set part [$db findMaster wou_chan]
set d [outline::derive [ord::dbu_to_microns [$part getWidth]] [ord::dbu_to_microns [$part getHeight]] \
  $::env(STREET_UM)]
set die_w [dict get $d die_w]
set arm_h [dict get $d arm_h]
set part_w [dict get $d part_w]
set channel [dict get $d channel]

# Track positions of a layer inside [low, high], every stride-th track
proc track_slots {layer_name low high stride} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }
  set slots {}
  set count 0
  foreach line $lines {
    set position [ord::dbu_to_microns $line]
    if {$position < $low || $position > $high} continue
    if {$count % $stride == 0} {
      lappend slots [list $position $layer_name]
    }
    incr count
  }
  return $slots
}

# Ordered pins to ordered slots, each as near its wish as the order allows
proc assign_slots {wishes slots} {
  set slots [lsort -real -index 0 $slots]
  set count [llength $slots]
  set remaining [llength $wishes]
  if {$remaining > $count} {
    error "pins: $remaining pins for $count slots"
  }
  set result {}
  set last -1
  foreach wish $wishes {
    lassign $wish name want
    set best [expr {$last + 1}]
    while {$best + 1 <= $count - $remaining && [lindex $slots [expr {$best + 1}] 0] <= $want} {
      incr best
    }
    if {$best + 1 <= $count - $remaining && \
        abs([lindex $slots [expr {$best + 1}] 0] - $want) < abs([lindex $slots $best 0] - $want)} {
      incr best
    }
    lappend result [list $name {*}[lindex $slots $best]]
    set last $best
    incr remaining -1
  }
  return $result
}

# One pin on an edge; side is the direction that faces out of the die
proc put_pin {name position layer_name side edge} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: no port $name"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set depth [ord::microns_to_dbu 0.2]
  set at [ord::microns_to_dbu $position]
  set edge [ord::microns_to_dbu $edge]
  switch $side {
    south { set box [list [expr {$at - $half}] $edge [expr {$at + $half}] [expr {$edge + $depth}]] }
    north { set box [list [expr {$at - $half}] [expr {$edge - $depth}] [expr {$at + $half}] $edge] }
    west { set box [list $edge [expr {$at - $half}] [expr {$edge + $depth}] [expr {$at + $half}]] }
    east { set box [list [expr {$edge - $depth}] [expr {$at - $half}] $edge [expr {$at + $half}]] }
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus FIRM
}

proc put_group {placed side edge} {
  foreach pin $placed {
    lassign $pin name position layer
    put_pin $name $position $layer $side $edge
  }
}

# Position of each partition pin along its edge
set part_x {}
foreach mterm [$part getMTerms] {
  set box [$mterm getBBox]
  dict set part_x [$mterm getName] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# CONTROLLER PORTS: south edge, each under its partition's own pin
for {set c 0} {$c < 8} {incr c} {
  set x0 [dict get $d slot_x$c]
  set wishes {}
  foreach name [ports ddr${c}_*] {
    regsub "^ddr${c}_" $name ddr_ inner
    lappend wishes [list $name [expr {$x0 + [dict get $part_x $inner]}]]
  }
  set wishes [lsort -real -index 1 $wishes]
  set slots [track_slots M5 [expr {$x0 - $channel / 2 + 0.5}] [expr {$x0 + $part_w + $channel / 2 - 0.5}] 1]
  put_group [assign_slots $wishes $slots] south 0
}

# MAIN CLOCK AND RESET: mid-south, in the channel between partitions 3 and 4
set middle [expr {[dict get $d slot_x3] + $part_w + $channel / 2}]
set slots [track_slots M5 [expr {$middle - 1}] [expr {$middle + 1}] 8]
put_group [assign_slots [list [list mclk $middle] [list mrst_n [expr {$middle + 0.5}]]] $slots] south 0

# FABRIC PORTS 4 TO 7: south-facing notch edge, above their partitions
for {set c 4} {$c < 8} {incr c} {
  set x0 [dict get $d slot_x$c]
  set wishes {}
  foreach name [ports axi${c}_*] {
    regsub "^axi${c}_" $name axi_ inner
    lappend wishes [list $name [expr {$x0 + [dict get $part_x $inner]}]]
  }
  set wishes [lsort -real -index 1 $wishes]
  set low [expr {max($x0 - $channel / 2, $die_w / 2 + 3)}]
  set high [expr {$x0 + $part_w + $channel / 2}]
  set slots [concat [track_slots M5 $low $high 2] [track_slots M7 $low $high 2]]
  put_group [assign_slots $wishes $slots] north $arm_h
}

# FABRIC CLOCK AND RESET: beside the inner corner
set corner [expr {$die_w / 2}]
set slots [track_slots M5 [expr {$corner + 0.8}] [expr {$corner + 2.5}] 8]
put_group [assign_slots [list [list nclk [expr {$corner + 1}]] [list nrst_n [expr {$corner + 1.5}]]] $slots] north $arm_h

# FABRIC PORTS 0 TO 3: west-facing notch edge, above the bank row, channel 0 lowest.
# Each channel's pins stand in its own band of the edge, beside its port stage (floorplan.tcl). Channel 0,
# whose partition is furthest away, takes the band nearest the bank row, which keeps its stage-to-partition
# wires at about 520 um; they run west on M6 and down on M7, so the channels' wires cross without meeting.
set bank [$db findMaster fakeram_256x128]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set bank_top [expr {[outline::bank_row_y $d] + $bank_height}]
for {set c 0} {$c < 4} {incr c} {
  lassign [outline::fabric_band $d $c $bank_height] low high
  set wishes {}
  foreach name [ports axi${c}_*] {
    regsub "^axi${c}_" $name axi_ inner
    lappend wishes [list $name [dict get $part_x $inner]]
  }
  # Higher on the edge for pins further west in the partition
  set wishes [lsort -real -decreasing -index 1 $wishes]
  set slots [concat [track_slots M4 [expr {$low + 0.5}] [expr {$high - 0.5}] 2] \
    [track_slots M6 [expr {$low + 0.5}] [expr {$high - 0.5}] 1]]
  set step [expr {($high - $low - 1.0) / [llength $wishes]}]
  set index 0
  set wishes [lmap pin $wishes { list [lindex $pin 0] [expr {$low + 0.5 + [incr index] * $step}] }]
  put_group [assign_slots $wishes $slots] east $corner
}

# APB, TEST AND SCAN: west edge
set wishes {}
foreach name [concat pclk prst_n [lsort -dictionary [ports apb_*]]] {
  lappend wishes $name
}
# Above the bank row, whose M4 blockage reaches the west edge
set low [expr {$bank_top + 2}]
set slots [concat [track_slots M4 $low [expr {$low + 30}] 2] [track_slots M6 $low [expr {$low + 30}] 2]]
set step [expr {30.0 / [llength $wishes]}]
set index 0
set wishes [lmap name $wishes { list $name [expr {$low + [incr index] * $step}] }]
put_group [assign_slots $wishes $slots] west 0

set wishes [list scan_en test_mode]
for {set bit 0} {$bit < [llength [ports scan_in*]]} {incr bit} {
  lappend wishes "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set high [expr {$arm_h - 2}]
set low [expr {$high - 20}]
set slots [concat [track_slots M4 $low $high 2] [track_slots M6 $low $high 2]]
set step [expr {20.0 / [llength $wishes]}]
set index 0
set wishes [lmap name $wishes { list $name [expr {$low + [incr index] * $step}] }]
put_group [assign_slots $wishes $slots] west 0

# Every port must have found its side
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
    error "pins: [$bterm getName] has no side"
  }
}
