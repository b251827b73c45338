# PIN GROUPS
# ddr_ pins face the controller ports on the south edge. The north edge runs from scan inputs and mrst_n
# at the west end, through the admission and park ports, the clocks in the middle and the drain port,
# to the AXI slave (its wires come from the notch edges) and nrst_n and the scan outputs at the east end.
set south_groups {ddr_*}
set north_groups {
  {scan_in* scan_en test_mode mrst_n}
  {gate_busy gate_sleep gate_sleep_ack}
  {ord_*}
  {bank_w* bank_line*}
  {bank_r*}
  {gate_wake}
  {axi_*}
  rest
  {nrst_n scan_out*}
}
set clock_pins {mclk nclk}

# Bus bits sort by index, so each bus runs in bit order from west to east
proc chan_pin_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name -1]
}

proc chan_pin_sort {a b} {
  lassign [chan_pin_key $a] base_a index_a
  lassign [chan_pin_key $b] base_b index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  expr {$index_a - $index_b}
}

# Each port goes to the first group whose pattern it matches, and any other to the group marked rest
proc chan_group_pins {names groups} {
  array set members {}
  foreach name $names {
    set slot rest
    set index 0
    foreach group $groups {
      foreach pattern $group {
        if {$pattern ne "rest" && [string match $pattern $name]} {
          set slot $index
          break
        }
      }
      if {$slot ne "rest"} {
        break
      }
      incr index
    }
    lappend members($slot) $name
  }
  set ordered {}
  set index 0
  foreach group $groups {
    set slot [expr {$group eq "rest" ? "rest" : $index}]
    if {[info exists members($slot)]} {
      lappend ordered {*}[lsort -command chan_pin_sort $members($slot)]
    }
    incr index
  }
  return $ordered
}

# QUERY
set block [ord::get_db_block]
set south_names {}
set north_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_pins} {
    continue
  }
  if {[string match $south_groups $name]} {
    lappend south_names $name
  } else {
    lappend north_names $name
  }
}
set south [chan_group_pins $south_names [list $south_groups]]
set north [chan_group_pins $north_names $north_groups]

# Clocks go to the middle of the north edge, under the regional gate's tap
set middle [expr {[llength $north] / 2}]
set north [linsert $north $middle {*}$clock_pins]

# PLACEMENT
# One pin per M5 track at most, spread evenly, with 1 um free at each corner (pin centres 1.05 um in)
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set corner_room [expr {int(1.05 * $dbu)}]
set tracks {}
foreach x [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] {
  if {$x >= [$die xMin] + $corner_room && $x <= [$die xMax] - $corner_room} {
    lappend tracks [expr {double($x) / $dbu}]
  }
}

proc chan_place_edge {names y tracks} {
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "pins: $count pins need more than the [llength $tracks] M5 tracks of the edge"
  }
  set step [expr {$count > 1 ? double([llength $tracks] - 1) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {int(round($index * $step))}]]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

chan_place_edge $north [expr {double([$die yMax]) / $dbu}] $tracks
chan_place_edge $south [expr {double([$die yMin]) / $dbu}] $tracks
puts "Pins: [llength $north] on the north edge, [llength $south] on the south edge, [llength $tracks] M5 tracks per edge"
