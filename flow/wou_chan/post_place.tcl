# PORT BUFFERS
# Later repair takes a port's buffer out where that saves delay, which leaves logic on the port.
# A port net that holds only its buffer is fixed, so that the buffer stays; a port net with several
# loads (the root of the scan enable tree) stays free for repair.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {mclk nclk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {[string match BUF* [$master getName]]} {
    $net setDoNotTouch 1
  }
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_3_place_gp.v
