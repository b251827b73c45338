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
