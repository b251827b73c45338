source $::env(CHAN_FLOW_DIR)/scan_rules.tcl

# OUTLINE
# Frozen at RTL freeze: 627 rows of 1,717 sites inside a margin of four rows, 94.878 x 171.450 um
# (16,267 um2). It was set from the first scan-inserted synthesis at HOLD_DEPTH 16 and 58% utilization.
set sites 1717
set rows 627
set margin $::env(CHAN_CORE_MARGIN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
puts [format "Partition outline %.3f x %.3f um, core %.3f x %.3f um (%d rows of %d sites)" \
  $die_width $die_height $core_width $core_height $rows $sites]

# SCAN-INSERTED CELL AREA
# The utilization that the outline gives this netlist, with every flop counted as its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [chan_scan_twin [$master getName]]
  if {$twin ne "" && ![chan_is_synchronizer $inst]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Scan-inserted cell area %.1f um2, utilization %.2f%%" \
  $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
