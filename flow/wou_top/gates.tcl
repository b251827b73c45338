source $::env(WOU_TOP_DIR)/outline.tcl

set block [ord::get_db_block]
set part [[ord::get_db] findMaster wou_chan]
set d [outline::derive [ord::dbu_to_microns [$part getWidth]] [ord::dbu_to_microns [$part getHeight]] \
  $::env(STREET_UM)]
set inset [dict get $d inset]
set row_top [expr {[dict get $d slot_y] + [dict get $d part_h]}]

# REGIONAL GATES
# Each gate stands in the street over its partition's clock pin
set clock_x [ord::dbu_to_microns [[[$part findMTerm mclk] getBBox] xCenter]]
set site [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]
set gate_y [expr {$row_top + 2.0}]
foreach inst [$block getInsts] {
  if {![regexp {^u_rgate(\d)\M} [$inst getName] -> c]} continue
  if {![[$inst getMaster] isCore]} continue
  set x [expr {[dict get $d slot_x$c] + $clock_x}]
  set x [expr {$inset + round(($x - $inset) / $site) * $site}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [ord::dbu_to_microns [$box yMin]]
    if {$row_y >= $gate_y && [ord::dbu_to_microns [$box xMin]] <= $x && [ord::dbu_to_microns [$box xMax]] > $x + 2} {
      break
    }
  }
  # Step east past any tap that already stands there
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set taken 1
  while {$taken} {
    set taken 0
    foreach other [$block getInsts] {
      if {$other eq $inst || ![$other isPlaced]} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] == [$box yMin] && [ord::dbu_to_microns [$other_box xMin]] < $x + $width && \
          [ord::dbu_to_microns [$other_box xMax]] > $x} {
        set x [expr {$x + $site}]
        set taken 1
        break
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation [ord::microns_to_dbu $x] [$box yMin]
  $inst setPlacementStatus FIRM
}
