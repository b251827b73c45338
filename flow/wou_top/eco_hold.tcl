# HOLD ON THE SIGN-OFF PARASITICS
# On R5c the sign-off command read -5.2 ps of hold at FF on ddr0_wready, where the routed repair's own
# extraction had read about +2 ps and stopped at zero. This round times the hand-off layout on the SPEF
# that the sign-off command extracted from it, at both corners, mends hold with the delay cells of
# FABRIC_HOLD_BUFFERS without giving up setup, and routes only the nets it changed.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
source $::env(PNR_PROCS)
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(WOU_TOP_DIR)/cuts.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(SIGNOFF_SPEF_SLOW)
read_spef -corner fast $::env(SIGNOFF_SPEF_FAST)
set block [ord::get_db_block]

puts "eco_hold: before"
report_worst_slack -min
report_worst_slack -max

# EDITS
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
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
set_dont_use [get_lib_cells {*/BUF* */HB*}]
unset_dont_use [get_lib_cells [lmap cell $::env(FABRIC_HOLD_BUFFERS) { string cat */ $cell }]]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap
unset_dont_use [get_lib_cells {*/BUF* */HB*}]
set_dont_use $::env(DONT_USE_CELLS)
set added {}
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  lappend added $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [$iterm getNet]
    }
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach net [lsort -unique $touched] {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco_hold: [llength $added] delay cells added, [llength [lsort -unique $touched]] nets routed again"

# ROUTES, FILL AND OUTPUTS
source $::env(WOU_TOP_DIR)/notch.tcl
set notch [notch_obstruct]
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1 -or_seed 7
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
puts "eco_hold: [llength $marked] nets of markers between nets routed again, [llength [marker_nets $::env(ECO_DRC)]] left"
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
puts "eco_hold: after, on the flow's extraction"
report_worst_slack -min
report_worst_slack -max
