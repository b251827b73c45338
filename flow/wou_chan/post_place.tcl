# PORT BUFFERS
# Timing-driven placement and later repair replace a port's buffer with logic where that saves delay.
# Every switching port gets a buffer of its own again where it lost it, and its net is then fixed.
set core [[ord::get_db_block] getCoreArea]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {mclk nclk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R
  }
  $net setDoNotTouch 1

  # Repair sized the buffer at the root of the scan enable tree down to a slew that extraction put 5%
  # over the limit. A port buffer that fans out is made strong here and fixed.
  set buffer [[lindex [$net getITerms] 0] getInst]
  set fanout [llength [[[$buffer findITerm Y] getNet] getITerms]]
  if {$fanout > 2} {
    $buffer swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
    $buffer setDoNotTouch 1
  }

  # Timing-driven placement drew some port buffers 60 um in towards their loads, so that the top's
  # weak driver, not the buffer, drove that wire (37 ps and a 76 ps slew on axi_wvalid). Each port
  # buffer goes back to its pin, and detailed placement legalizes it there.
  set pin [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_3_place_gp.v
