source $::env(WOU_TOP_DIR)/outline.tcl

# SCAN FLOPS
# Before the APB cells are held in their region, so that the region takes the scan twins
source $::env(WOU_TOP_DIR)/scan_swap.tcl

set block [ord::get_db_block]
set part [[ord::get_db] findMaster wou_chan]
set d [outline::derive [ord::dbu_to_microns [$part getWidth]] [ord::dbu_to_microns [$part getHeight]] \
  $::env(STREET_UM)]

# NOTCH
# The notch holds the fabric crosspoint. Global placement and global routing work on the bounding box,
# so the notch is closed to cells and to every routing layer.
set notch [lmap value [list [expr {[dict get $d die_w] / 2}] [dict get $d arm_h] [dict get $d die_w] [dict get $d die_h]] {
  ord::microns_to_dbu $value
}]
odb::dbBlockage_create $block {*}$notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# TOP LOGIC
# The APB registers are held at the west end above the bank row, beside their pins, at the placement
# density. The ordering units and bank controllers are left to placement: held in the band at the inner
# corner they closed it to the channel 4 to 7 buses that turn there, and the global router overflowed
# into the notch.
proc cells_of {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isCore]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {![llength $found]} {
    error "floorplan: no cell matches $patterns"
  }
  return $found
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc hold_in_region {name insts box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "floorplan: %d cells held in %s, %.1f x %.1f um" [llength $insts] $name \
    [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}]]
}

set bank [[ord::get_db] findMaster fakeram_256x128]
set band_low [expr {[outline::bank_row_y $d] + [ord::dbu_to_microns [$bank getHeight]] + 3.0}]
set apb_cells [cells_of {u_apb.*}]
set apb_w [expr {max(20.0, [area_of $apb_cells] / $::env(PLACE_DENSITY) / 30.0)}]
set apb_x [expr {[dict get $d inset] + 1.0}]
hold_in_region apb_logic $apb_cells [list $apb_x $band_low [expr {$apb_x + $apb_w}] [expr {$band_low + 30.0}]]

# FABRIC PORT STAGES
# Each stage stands beside its pins, so that the fabric budget ends in a register a few um inside the
# edge and the long wire to the partition has a whole nclk cycle. Channels 4 to 7 take the top of the
# street above their partitions. Channels 0 to 3 take their bands of the west-facing notch edge above
# the bank row, where no other logic stands; at street height they would crowd the release select.
# A gap of 3 um beside the edge is left for the port buffers.
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set corner [expr {[dict get $d die_w] / 2}]
set inset [dict get $d inset]
for {set c 0} {$c < 8} {incr c} {
  set cells [cells_of [list u_fabric$c.*]]
  set area [expr {[area_of $cells] / $::env(FABRIC_STAGE_DENSITY)}]
  if {$c < 4} {
    lassign [outline::fabric_band $d $c $bank_height] low high
    set width [expr {$area / ($high - $low)}]
    set box [list [expr {$corner - $inset - 3.0 - $width}] $low [expr {$corner - $inset - 3.0}] $high]
  } else {
    set left [expr {max([dict get $d slot_x$c], $corner + 1.0)}]
    set right [expr {[dict get $d slot_x$c] + [dict get $d part_w]}]
    set top [expr {[dict get $d arm_h] - $inset - 3.0}]
    set box [list $left [expr {$top - max(4.0, $area / ($right - $left))}] $right $top]
  }
  hold_in_region fabric_stage$c $cells $box
}
