source $::env(CHAN_FLOW_DIR)/scan_rules.tcl

# SCAN-INSERTED CELL AREA
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [chan_scan_twin [$master getName]]
  if {$twin ne "" && ![chan_is_synchronizer $inst]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# CORE AND DIE
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $::env(CHAN_ASPECT) aspect_height aspect_width
set core_area [expr {$cell_area * 100.0 / $::env(CHAN_UTILIZATION)}]
set core_width [expr {sqrt($core_area * $aspect_width / $aspect_height)}]
set sites [expr {int(round($core_width / $site_width))}]
set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin $::env(CHAN_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
puts [format "Partition outline %.3f x %.3f um, core %.3f x %.3f um (%d rows of %d sites)" \
  $die_width $die_height $core_width $core_height $rows $sites]
puts [format "Scan-inserted cell area %.1f um2, utilization %.2f%%" \
  $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
