set block [ord::get_db_block]
set part [[ord::get_db] findMaster wou_chan]
set d [outline::derive [ord::dbu_to_microns [$part getWidth]] [ord::dbu_to_microns [$part getHeight]] \
  $::env(STREET_UM)]

# ORDER EVENT CHAINS
# A partition's zero event feeds the stale-event filter of the admission logic in the cycle after it
# leaves the partition's register (the release latency has no spare cycle to register it first), and
# its AW error flag feeds the error counter of the APB registers at the west end. Placed, the filter's
# gates sit 300 to 440 um along the street, so these wires run up to 500 um, and 1,000 um to the
# counter. Repair buffered them with eight or nine BUFx12f (340 ps on the zero event of channel 7),
# which left them 50 ps short. Each gets the fabric wires' strong stages instead, up from its pin to
# the middle of the street, along it and over to the mean place of its loads. At 10 um into the street
# the stages stood among the trunk's buffers, and the trunk's routes to partitions 2 and 3 came 20 ps late.
set segment $::env(FABRIC_SEGMENT_UM)
set buffer_cell [lindex [get_lib_cells */$::env(FABRIC_REPEATER)] 0]
set street_y [expr {[dict get $d slot_y] + [dict get $d part_h] + $::env(EVENT_STREET_OFFSET_UM)}]
set pin_clear 4.0

# Point at distance s along the path from a partition pin up to the street, along it and to the loads
proc event_point {path s} {
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} break
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$s <= $leg} {
      set f [expr {$leg > 0 ? double($s) / $leg : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $f}] [expr {$y0 + ($y1 - $y0) * $f}]]
    }
    set s [expr {$s - $leg}]
  }
  lrange $path end-1 end
}

set event_repeaters {}
set event_nets {}
for {set c 0} {$c < 8} {incr c} {
  set inst [$block findInst u_chan$c]
  foreach name {ord_zero_valid ord_err_aw} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set box [[$load getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr loads
    }
    if {$loads == 0} {
      error "events: u_chan$c/$name drives nothing"
    }
    set load_x [ord::dbu_to_microns [expr {round($sum_x / $loads)}]]
    set load_y [ord::dbu_to_microns [expr {round($sum_y / $loads)}]]
    set pin_box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    set pin_x [expr {[ord::dbu_to_microns [lindex [$inst getLocation] 0]] + \
      [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
    set pin_y [expr {[ord::dbu_to_microns [lindex [$inst getLocation] 1]] + \
      [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]}]
    set path [list $pin_x $pin_y $pin_x $street_y $load_x $street_y $load_x $load_y]
    set length [expr {abs($street_y - $pin_y) + abs($load_x - $pin_x) + abs($load_y - $street_y)}]
    if {$length <= $segment} continue

    # Each stage goes in right after the partition pin, the one nearest the loads first. The first
    # stands at the pin: the partition's output took 42 ps more when it drove the first 67 um itself.
    set stages [expr {int(ceil(($length - $pin_clear) / $segment))}]
    set driver_pin [get_pins u_chan$c/$name]
    for {set k $stages} {$k >= 1} {incr k -1} {
      set at [event_point $path [expr {$pin_clear + $segment * ($k - 1)}]]
      set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $driver_pin] \
        -location $at -buffer_name event_rep -net_name event_net]
      lappend event_repeaters $buffer
    }
    foreach buffer [lrange $event_repeaters end-[expr {$stages - 1}] end] {
      lappend event_nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
    }
  }
}

# Repair keeps the stages and the wires into them; the last stage's wire to the loads stays free
set_dont_touch $event_repeaters
set_dont_touch $event_nets
puts "events: [llength $event_nets] wires of stage inputs, [llength $event_repeaters] repeaters"
