# TAPS UNDER BLOCKAGES
# Row ends beside the partitions and the bank pin channels are hard placement blockages that hold no
# logic, but the tap step fills their rows too. Those taps serve nothing and fail the placement check,
# so they are removed.
set block [ord::get_db_block]
set boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend boxes [$blockage getBBox]
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
  set box [$inst getBBox]
  foreach blocked $boxes {
    if {[$box xMin] < [$blocked xMax] && [$box xMax] > [$blocked xMin] && \
        [$box yMin] < [$blocked yMax] && [$box yMax] > [$blocked yMin]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "taps: $removed tap cells under hard placement blockages removed"
