# CONSTRAINTS
# Clock, budget and bound of every port as the timer wrote them for func: an input or output delay's
# -max value is the budget, and a set_max_delay from or to the port is its bound (the resets)
set handle [open $::env(PIN_MAP_SDC)]
set text [read $handle]
close $handle
regsub -all {\\\n\s*} $text { } text

set clocks {}
set budgets {}
set bounds {}
foreach line [split $text \n] {
  if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
    dict lappend clocks $port $clock
  } elseif {[regexp {^set_(?:input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\](.*) \[get_ports \{([^\}]+)\}\]$} \
      $line -> value clock options port]} {
    if {![dict exists $clocks $port] || $clock ni [dict get $clocks $port]} {
      dict lappend clocks $port $clock
    }
    if {[string first "-min" $options] < 0} {
      dict set budgets $port [format %.0f $value]
    }
  } elseif {[regexp {^set_max_delay .* (\S+)$} $line -> value]} {
    foreach {- port} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $line] {
      dict set bounds $port [format %.0f $value]
    }
  }
}

# LAYOUT
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Edges of the outline, an L, as {x0 y0 x1 y1}
set corners [$block getDieAreaPolygon]
set corners [lmap point [$corners getPoints] { list {*}$point }]
set edges {}
foreach one $corners two [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  lappend edges [list {*}$one {*}$two]
}

# A pin faces out of the die across the outline edge on which its box ends
proc pin_side {box edges} {
  lassign $box x0 y0 x1 y1
  foreach edge $edges {
    lassign $edge ex0 ey0 ex1 ey1
    if {$ex0 == $ex1 && $y0 >= min($ey0, $ey1) && $y1 <= max($ey0, $ey1)} {
      if {$x0 == $ex0} { return west }
      if {$x1 == $ex0} { return east }
    }
    if {$ey0 == $ey1 && $x0 >= min($ex0, $ex1) && $x1 <= max($ex0, $ex1)} {
      if {$y0 == $ey0} { return south }
      if {$y1 == $ey0} { return north }
    }
  }
  return inside
}

# PIN MAP
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "pin_map: $name has [llength $pins] pins"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set side [pin_side $corners $::edges]
  if {$side eq "inside"} {
    error "pin_map: $name is not on the outline"
  }
  set clock [expr {[dict exists $clocks $name] ? [join [dict get $clocks $name] " "] : ""}]
  set budget [expr {[dict exists $budgets $name] ? [dict get $budgets $name] : ""}]
  set bound [expr {[dict exists $bounds $name] ? [dict get $bounds $name] : ""}]
  lappend rows [list $name [string tolower [$bterm getIoType]] $clock $budget $bound $side \
    [[$box getTechLayer] getName] \
    [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]]
}

set handle [open $::env(PIN_MAP) w]
puts $handle "# $::env(PIN_MAP_NOTE)"
puts $handle "pin,direction,clock,budget_ps,bound_ps,side,layer,x_um,y_um"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $handle [join $row ,]
}
close $handle
puts "pin_map: [llength $rows] pins"
