set block [ord::get_db_block]
set tech [ord::get_db_tech]
set part [[ord::get_db] findMaster wou_chan]
set d [outline::derive [ord::dbu_to_microns [$part getWidth]] [ord::dbu_to_microns [$part getHeight]] \
  $::env(STREET_UM)]
set part_w [dict get $d part_w]
set band_low [expr {[dict get $d slot_y] + 1.0}]
set band_high [expr {[dict get $d slot_y] + [dict get $d part_h] - 1.0}]

# LANES OVER THE PARTITIONS
# M6 is the only horizontal layer over the partitions. Of its tracks there, the global router keeps 90%,
# the grid's M6 straps take 6% and we fill 80%: the rest of the buses stay in the street.
set m6 [$tech findLayer M6]
set lanes [expr {int(($band_high - $band_low) / [ord::dbu_to_microns [$m6 getPitch]] * 0.9 * 0.94 * 0.8)}]

# Park and drain nets of channels 4 to 7 that turn the inner corner, farthest channel first
set chosen {}
foreach c {7 6 5 4} {
  set inst [$block findInst u_chan$c]
  if {$inst eq "NULL"} {
    error "repeaters: no u_chan$c"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match bank_* [[$iterm getMTerm] getName]]} continue
    if {[llength $chosen] >= $lanes} break
    lappend chosen [list $c $iterm $net]
  }
}

# One repeater in each channel between the partition and the inner corner, all of a net's on one lane
proc channel_x {d c} {
  expr {([dict get $d slot_x[expr {$c - 1}]] + [dict get $d part_w] + [dict get $d slot_x$c]) / 2}
}
set buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0]
set step [expr {($band_high - $band_low) / max(1, [llength $chosen])}]
set lane 0
set repeaters {}
foreach pick $chosen {
  lassign $pick c iterm net
  set y [expr {$band_low + ($lane + 0.5) * $step}]
  set pin "u_chan$c/[[$iterm getMTerm] getName]"
  if {[$iterm isOutputSignal]} {
    # From the partition: stages go in from the loads' end, each after the partition's pin
    for {set k 4} {$k <= $c} {incr k} {
      set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_pins $pin]] \
        -location [list [channel_x $d $k] $y] -buffer_name corner_rep -net_name corner_net]
      lappend repeaters $buffer
    }
  } else {
    # Into the partition: stages go in from the partition's end, each before the last one
    set load [get_pins $pin]
    for {set k $c} {$k >= 4} {incr k -1} {
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $load \
        -location [list [channel_x $d $k] $y] -buffer_name corner_rep -net_name corner_net]
      lappend repeaters $buffer
      set load [get_pins -of_objects $buffer -filter "direction == input"]
    }
  }
  incr lane
}

# Later repairs keep the plan
set_dont_touch $repeaters
puts "repeaters: [llength $chosen] nets on $lanes lanes over the partitions, [llength $repeaters] repeaters in the channels"
