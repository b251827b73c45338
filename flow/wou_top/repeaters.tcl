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

# Park and drain nets of channels 5 to 7 that turn the inner corner. Channels 6 and 7 take the lanes,
# handed out from the partitions' north edge down, where their bank pins stand, farthest channel first.
# Bottom up over the whole band, channel 7 took the lowest lanes and its drain reads ran 170 um down to
# the port strip and back (-332 ps after global routing). Channel 5 stays in the street, which is nearly
# empty east of partition 4; with its nets on the lowest lanes too, the channel between partitions 4 and
# 5 overflowed global routing. Channel 4 turns straight down into its partition and needs no stage.
set chosen {}
foreach c {7 6 5} {
  set inst [$block findInst u_chan$c]
  if {$inst eq "NULL"} {
    error "repeaters: no u_chan$c"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match bank_* [[$iterm getMTerm] getName]]} continue
    lappend chosen [list $c $iterm $net]
  }
}
set laned [llength [lsearch -all -inline -regexp $chosen {^[67] }]]
if {$laned > $lanes} {
  error "repeaters: $laned nets of channels 6 and 7 for $lanes lanes"
}

# One repeater in each channel between the partition and the inner corner, all of a net's on one lane.
# The stage at the inner corner stands in the street instead: in the channel between partitions 3 and 4
# every net had to come down to its lane inside 12 um, and global routing overflowed there by 181%.
# From the street each net goes down to its lane over partition 4 on M7. Channel 5's second stage stands
# in the street above the channel between partitions 4 and 5.
proc channel_x {d c} {
  expr {([dict get $d slot_x[expr {$c - 1}]] + [dict get $d part_w] + [dict get $d slot_x$c]) / 2}
}

# Global placement leaves the inverter or buffer that drives a lane anywhere on the line from its own
# driver to the partition pin. East of the corner stage, its wire ran out and back again
# (u_bankctl7.read_valid to u_chan7/bank_rdata_valid, about 380 um out), so such a cell goes to the place of
# the cell that drives it.
proc lane_driver_home {net corner_x} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver isFixed] || ![[$driver getMaster] isCore]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [set source [[lindex $inputs 0] getNet]] eq "NULL"} {
    return
  }
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isCore]} {
      lassign [[$iterm getInst] getLocation] x y
      if {[lindex [$driver getLocation] 0] > max($x, $corner_x)} {
        $driver setLocation $x $y
      }
    }
  }
}

set street_low [expr {[dict get $d slot_y] + [dict get $d part_h] + 1.0}]
set street_high [expr {[dict get $d arm_h] - 1.0}]
set corner_x [expr {[dict get $d die_w] / 2}]
set street_x [dict create corner $corner_x street5 [channel_x $d 5]]

# Each stage drives one partition pitch of M6, about 107 um
set buffer_cell [lindex [get_lib_cells */$::env(CORNER_REPEATER)] 0]
set step [expr {($band_high - $band_low) / $lanes}]
set street_step [expr {($street_high - $street_low) / [llength $chosen]}]
proc stage_place {k c lane_y street_y} {
  upvar street_x street_x d d
  if {$k == 4} {
    return [list corner [dict get $street_x corner] $street_y]
  }
  if {$c == 5} {
    return [list street5 [dict get $street_x street5] $street_y]
  }
  return [list $k [channel_x $d $k] $lane_y]
}

set lane 0
set index 0
set repeaters {}
set stages {}
foreach pick $chosen {
  lassign $pick c iterm net
  set y [expr {$band_high - ($lane + 0.5) * $step}]
  set corner_y [expr {$street_low + ($index + 0.5) * $street_step}]
  set pin "u_chan$c/[[$iterm getMTerm] getName]"
  if {[$iterm isOutputSignal]} {
    # From the partition: stages go in from the loads' end, each after the partition's pin
    for {set k 4} {$k <= $c} {incr k} {
      lassign [stage_place $k $c $y $corner_y] slot x at_y
      set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_pins $pin]] \
        -location [list $x $at_y] -buffer_name corner_rep -net_name corner_net]
      lappend repeaters $buffer
      lappend stages [list $buffer $slot $at_y]
    }
  } else {
    # Into the partition: stages go in from the partition's end, each before the last one
    lane_driver_home $net [ord::microns_to_dbu $corner_x]
    set load [get_pins $pin]
    for {set k $c} {$k >= 4} {incr k -1} {
      lassign [stage_place $k $c $y $corner_y] slot x at_y
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $load \
        -location [list $x $at_y] -buffer_name corner_rep -net_name corner_net]
      lappend repeaters $buffer
      lappend stages [list $buffer $slot $at_y]
      set load [get_pins -of_objects $buffer -filter "direction == input"]
    }
  }
  if {$c >= 6} {
    incr lane
  }
  incr index
}

# LEGAL PLACES
# Legalization left alone moved over half of the stages to the port strip or the street, the nearest
# rows it chose, and their nets then ran there. Each stage gets a site in its channel (or the street at
# the corner), in the row nearest its lane that has room, clear of the partitions' halo and of the taps,
# and is held there.
set halo [ord::microns_to_dbu 2.2]
set slots {}
# The corner window lies east of the channel between partitions 3 and 4, where the mclk trunk rises from
# its pin to its middle node. Packed west of that node, the stages took its room on M6 and M7: on the
# global routes the node's west wire dipped 25 um over partition 3 and back, and the trunk's west half
# came 130 to 200 ps after the east half.
set window [dict create corner {6.0 66.0} street5 {-30.0 30.0}]
foreach k {corner street5 5 6 7} {
  if {[dict exists $street_x $k]} {
    lassign [dict get $window $k] west east
    set left [ord::microns_to_dbu [expr {[dict get $street_x $k] + $west}]]
    set right [ord::microns_to_dbu [expr {[dict get $street_x $k] + $east}]]
    set low [ord::microns_to_dbu $street_low]
    set high [ord::microns_to_dbu $street_high]
  } else {
    set left [expr {[ord::microns_to_dbu [expr {[dict get $d slot_x[expr {$k - 1}]] + $part_w}]] + $halo}]
    set right [expr {[ord::microns_to_dbu [dict get $d slot_x$k]] - $halo}]
    set low [ord::microns_to_dbu $band_low]
    set high [ord::microns_to_dbu $band_high]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right} continue
    set y [$box yMin]
    if {$y < $low || $y > $high - [$box dy]} continue
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set start [expr {$origin + int(ceil(double(max($left, [$box xMin]) - $origin) / $site)) * $site}]
    set end [expr {min($right, [$box xMax])}]
    lappend rows [list $y $start $end $site [$row getOrient]]
  }
  dict set slots $k [lsort -integer -index 0 $rows]
}

# Taps already in the channels
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_x {taken y from end width} {
  set x $from
  set moved 1
  while {$moved} {
    set moved 0
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span x1 x2
        if {$x < $x2 && $x + $width > $x1} {
          set x $x2
          set moved 1
        }
      }
    }
  }
  expr {$x + $width <= $end ? $x : ""}
}

set cursor {}
foreach stage $stages {
  lassign $stage buffer k lane_y
  set inst [$block findInst [get_full_name [get_cells $buffer]]]
  set width [[$inst getMaster] getWidth]
  set target [ord::microns_to_dbu $lane_y]
  set rows [lsort -integer -index 1 [lmap row [dict get $slots $k] { list $row [expr {abs([lindex $row 0] - $target)}] }]]
  set placed 0
  foreach pair $rows {
    lassign [lindex $pair 0] y start end site orient
    set from [expr {[dict exists $cursor $k,$y] ? [dict get $cursor $k,$y] : $start}]
    set x [free_x $taken $y $from $end $width]
    if {$x eq ""} continue
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set cursor $k,$y [expr {$x + $width}]
    set placed 1
    break
  }
  if {!$placed} {
    error "repeaters: no free site for [$inst getName] at stage $k"
  }
}

# Later repairs keep the plan
set_dont_touch $repeaters
puts "repeaters: [llength $chosen] nets, $laned of them on $lanes lanes over the partitions, [llength $repeaters] repeaters in the street and the channels"
