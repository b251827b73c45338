source $::env(CHAN_FLOW_DIR)/scan_rules.tcl

# SCAN SWAP
# The flow's scan_replace fails on ASAP7, and the odb's own swap refuses masters with more pins, so each
# plain flop is replaced by its scan twin under the same name. D, CLK and QN keep their nets; SE goes to
# scan_en now, and SI is joined when the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set twin [chan_scan_twin [$master getName]]
  if {$twin eq "" || [chan_is_synchronizer $inst]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops take their scan twin, $kept synchronizer stages stay plain"

write_def $::env(RESULTS_DIR)/2_1_floorplan.def
