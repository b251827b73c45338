# ROUTER MARKERS
# The notch is a routing obstruction, and the router reports a marker against it for every wire along
# its edges (about 12,000, each of a net against the obstruction), which the sign-off check of the routes
# does not count. A marker between two nets, or on one net, is real: the last detailed routes left 20 of
# them in the crowded street below the inner corner. Their nets lose their wires and are routed again
# once, with every other wire kept.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
set names {}
set markers 0
set source ""
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> source]} {
    if {[string match *obstruction* $source] || ![regexp {net:} $source]} continue
    incr markers
    foreach {-> name} [regexp -all -inline {net:(\S+)} $source] {
      lappend names $name
    }
  }
}
close $stream

set nets {}
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "post_route: marker net $name is not in the design"
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  lappend nets $net
}
puts "post_route: $markers markers between nets, [llength $nets] nets routed again"

if {[llength $nets] > 0} {
  file copy -force $report $::env(REPORTS_DIR)/5_route_drc_first.rpt
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # The router rests once two starts in a row leave the same count, which the notch's markers make
  # certain, and then only counts until its seed changes
  set iterations [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
  detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1 -or_seed 7
}

# REPAIR ON THE EXTRACTED ROUTES
# The repairs before routing time the wires on estimates, and the sign-off extraction of R4 found hold
# misses of a few ps at FF and 75 pins over the slew limit. The routed design is repaired on its own
# extraction, with the platform's cut resistances, and the touched nets are routed again. On R5 the
# repair kept the two rounds that mended hold and undid the ten that buffered for setup and slews, whose
# new cells did not route in the crowded street or cost slack elsewhere.
# The repair is the router's own command, so its call stands with the tools' files
if {$::env(ROUTED_REPAIR)} {
  if {![info exists ::env(ROUTED_REPAIR_TCL)] || ![file exists $::env(ROUTED_REPAIR_TCL)]} {
    error "post_route: ROUTED_REPAIR is set, and ROUTED_REPAIR_TCL names no script"
  }
  source $::env(WOU_TOP_DIR)/cuts.tcl
  source $::env(ROUTED_REPAIR_TCL)
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

# The repair routes its nets again without the notch's obstructions, and on R7 it laid wires of 7 nets
# inside the notch. Those nets lose their wires and are routed once more with the notch obstructed.
source $::env(WOU_TOP_DIR)/notch.tcl
set inside [notch_wires]
if {[llength $inside]} {
  puts "post_route: [llength $inside] nets have wires in the notch and are routed again, the first [lindex $inside 0]"
  foreach name $inside {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  set notch [notch_obstruct]
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 -or_seed 7
  foreach obstruction $notch {
    odb::dbObstruction_destroy $obstruction
  }
  set inside [notch_wires]
}
if {[llength $inside]} {
  error "post_route: [llength $inside] nets have wires in the notch, the first [lindex $inside 0]"
}
puts "post_route: no wire in the notch"
