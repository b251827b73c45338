# Nets of the router's markers between nets in REPORT (those against the notch or with no net aside)
proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> source]} continue
    if {[string match *obstruction* $source] || ![regexp {net:} $source]} continue
    foreach {-> name} [regexp -all -inline {net:(\S+)} $source] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "marker net $name is not in the design"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets $name $net
      }
    }
  }
  close $stream
  dict values $nets
}
