# A net of its own with a wire of 10 um on M7 inside the notch, added to a routed top: the notch check
# must find it
read_db $::env(DB)
source $::env(WOU_TOP_DIR)/notch.tcl
source $::env(WOU_TOP_DIR)/outline.tcl
set block [ord::get_db_block]
set part [[ord::get_db] findMaster wou_chan]
set d [outline::derive [ord::dbu_to_microns [$part getWidth]] [ord::dbu_to_microns [$part getHeight]] \
  $::env(STREET_UM)]
set x [ord::microns_to_dbu [expr {[dict get $d die_w] * 0.75}]]
set y [ord::microns_to_dbu [expr {[dict get $d arm_h] + 20}]]
set net [odb::dbNet_create $block notch_case]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 10000}]
$encoder end
set inside [notch_wires]
if {[llength $inside] == 0} {
  puts "FAIL notch case: the check found no wire in the notch"
  exit 1
}
puts "PASS notch case: the check found [llength $inside] net with wires in the notch"
