source $::env(WOU_TOP_DIR)/scan_rules.tcl

# SCAN SWAP
# As in the partition, each plain flop is replaced by its scan twin under the same name. D, CLK and QN
# keep their nets and SE goes to scan_en now; SI is joined when the chains are stitched after the first
# global placement. Synchronizer stages stay plain and off the chains, since a chain would give a stage
# a second load; the reset synchronizers have no twin anyway.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set twin [top_scan_twin [$master getName]]
  if {$twin eq "" || [top_is_synchronizer $inst]} {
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
puts "Scan swap: $swapped flops take their scan twin, $kept sequential cells stay plain"
