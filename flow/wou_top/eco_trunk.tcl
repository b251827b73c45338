# TRUNK ON THE DETAILED ROUTES
# The tap chains are set on the global routes, which put the trunk's west half 30 to 50 ps late. On the
# detailed routes of R4 it was the east half instead, and the ports spread 44.0 ps at SS. This ECO sets
# each tap's chain once more from the extracted arrivals of the routed top, routes the nets it touched
# and leaves every other wire as it was.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
source $::env(PNR_PROCS)
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(WOU_TOP_DIR)/cuts.tcl
extract_for_timing $::env(RCX_RULES)
source $::env(WOU_TOP_DIR)/clocks.tcl

# CHANGES PER TAP
# One delay buffer's delay is measured on the routed chains themselves
set block [ord::get_db_block]
set ports [lmap partition [clocks::partitions] { get_pins [$partition getName]/mclk }]
set mean [clocks::mean_late $ports]
set delays {}
foreach inst [$block getInsts] {
  if {![string match mclk_trunk_tapdelay* [$inst getName]]} continue
  set name [$inst getName]
  lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}
if {![llength $delays]} {
  error "eco_trunk: no tap delay buffer to measure"
}
set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
puts [format "eco_trunk: ports' mean %.1f ps, a delay buffer %.1f ps" $mean $step]

set plan {}
foreach partition [clocks::partitions] {
  set gate [clocks::gate_of $partition]
  set tap [[clocks::driver [[$gate findITerm CLK] getNet]] getInst]
  regexp {^mclk_trunk_tap(\d+)$} [$tap getName] -> index
  set head [$tap findITerm A]
  while {[string match mclk_trunk_tapdelay${index}_* [[set inst [[clocks::driver [$head getNet]] getInst]] getName]]} {
    set head [$inst findITerm A]
  }
  set start [$head getNet]
  set chain [clocks::chain_from $start mclk_trunk_tapdelay$index]
  set late [get_property [get_pins [$partition getName]/mclk] arrival_max_rise]
  set change [expr {max(int(round(($mean - $late) / $step)), -[llength $chain])}]
  puts [format "eco_trunk: %s at %.1f ps, %d delay buffers, change %+d" [$partition getName] $late [llength $chain] $change]
  lappend plan [list $start $index [$tap getName] $chain $change]
}

# EDITS
# Every placed cell is locked, so that only the chains' buffers move
set fillers [lsort -unique [lmap inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} continue
  [$inst getMaster] getName
}]]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set touched {}
set moved {}
global_route -start_incremental
foreach entry $plan {
  lassign $entry start index tap chain change
  if {$change == 0} continue
  set tap_inst [$block findInst $tap]
  set tap_held [$tap_inst isDoNotTouch]
  $tap_inst setDoNotTouch false
  set start_held [$start isDoNotTouch]
  $start setDoNotTouch false
  foreach inst $chain {
    $inst setDoNotTouch false
    [[$inst findITerm Y] getNet] setDoNotTouch false
  }
  set chain [clocks::rechain $start mclk_trunk_tapdelay$index $tap $chain $change]
  $start setDoNotTouch $start_held
  clocks::spread_chain $chain $start $tap
  foreach inst $chain {
    lappend moved $inst
    lappend touched [[$inst findITerm Y] getNet]
  }
  lappend touched $start [[$tap_inst findITerm A] getNet]
  $tap_inst setDoNotTouch $tap_held
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $moved {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch true
  [[$inst findITerm A] getNet] setDoNotTouch true
}
foreach net [lsort -unique $touched] {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco_trunk: [llength $moved] delay buffers placed again, [llength [lsort -unique $touched]] nets routed again"

# ROUTES, FILL AND OUTPUTS
# The notch is an obstruction again while the router works, which also moves the wires that the route
# stage laid within spacing of its edges
source $::env(WOU_TOP_DIR)/notch.tcl
set notch [notch_obstruct]
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1 -or_seed 7

# The router rests on the markers of the port pins against the notch, so nets of markers between nets
# lose their wires and are routed once more with another seed (two shorts after R5's second slew pass)
source $::env(WOU_TOP_DIR)/markers.tcl
set marked [marker_nets $::env(ECO_DRC)]
if {[llength $marked]} {
  foreach net $marked {
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1 -or_seed 11
}
puts "eco_trunk: [llength $marked] nets of markers between nets routed again, [llength [marker_nets $::env(ECO_DRC)]] left"
foreach obstruction $notch {
  odb::dbObstruction_destroy $obstruction
}
if {[llength [set inside [notch_wires]]]} {
  error "[llength $inside] nets have wires in the notch, the first [lindex $inside 0]"
}
filler_placement $fillers
global_connect
write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
source $::env(WOU_TOP_DIR)/physical.tcl
write_verilog -remove_cells [physical_masters] $::env(ECO_NETLIST)
extract_for_timing $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
