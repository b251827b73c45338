set block [ord::get_db_block]
set part [[ord::get_db] findMaster wou_chan]
set d [outline::derive [ord::dbu_to_microns [$part getWidth]] [ord::dbu_to_microns [$part getHeight]] \
  $::env(STREET_UM)]

# FABRIC REPEATER CHAINS
# The fabric wires of channels 0 to 3 run from the west-facing notch edge across the bank field and down
# through the street, 200 to 470 um. Repair buffered them every 50 to 90 um with BUFx6f and BUFx12f,
# which took up to 280 ps, and the partitions' port paths leave the top about 200 ps. Wire resistance
# is small on M6 and M7 (an unbuffered 110 um run adds 13 ps), so a few strong stages are faster: each
# net gets an SLVT BUFx16f about every FABRIC_SEGMENT_UM along its path, and later repairs keep them.
# Channels 4 to 7 sit under their own edge, 60 to 110 um away, and need no chain.
# The admission logic, the barrier table and the bank controllers fill the FABRIC_CLEAR_UM west of the
# notch edge. With stages there too, the release select and the bank buses of channel 4 lost 50 to 140 ps
# on the global routes, so the port buffer drives the wire across that region and the first stage stands
# at its west end.
set clear $::env(FABRIC_CLEAR_UM)
set segment $::env(FABRIC_SEGMENT_UM)
set buffer_cell [lindex [get_lib_cells */$::env(FABRIC_REPEATER)] 0]
set part_top [expr {[dict get $d slot_y] + [dict get $d part_h]}]

# Centre of a port's pin or of a partition pin, in um
proc pin_centre {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Point at distance s along the path west from the port, then down to the partition pin
proc path_point {port_x port_y pin_x pin_y s} {
  set west [expr {$port_x - $pin_x}]
  if {$s <= $west} {
    return [list [expr {$port_x - $s}] $port_y]
  }
  list $pin_x [expr {$port_y - ($s - $west)}]
}

# Global placement left the port buffers up to 480 um from their ports, so that the fabric wires ran
# twice over the bank field. Each goes back beside its port, where legalization finds it a site.
proc port_buffer_home {net partition x y side} {
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {$buffer eq $partition} continue
    # The port buffer of channels 0 to 3 drives the wire across the clear region alone, so it is as
    # strong as the stages and repair keeps it
    if {$side eq "east"} {
      $buffer swapMaster [[ord::get_db] findMaster $::env(FABRIC_REPEATER)]
      set_dont_touch [get_cells [$buffer getName]]
    }
    set master [$buffer getMaster]
    set gap [ord::microns_to_dbu 2.0]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    if {$side eq "east"} {
      $buffer setLocation [expr {$x - $gap - [$master getWidth]}] [expr {$y - [$master getHeight] / 2}]
    } else {
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - $gap - [$master getHeight]}]
    }
  }
}

for {set c 4} {$c < 8} {incr c} {
  set inst [$block findInst u_chan$c]
  foreach bterm [$block getBTerms] {
    if {![string match "axi${c}_*" [$bterm getName]]} continue
    regsub "^axi${c}_" [$bterm getName] axi_ inner
    set iterm [$inst findITerm $inner]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [llength [$net getITerms]] != 2} continue
    lassign [pin_centre [[lindex [$bterm getBPins] 0] getBBox]] port_x port_y
    port_buffer_home $net $inst $port_x $port_y north
  }
}

set chains 0
set unread 0
set repeaters {}
for {set c 0} {$c < 4} {incr c} {
  set inst [$block findInst u_chan$c]
  foreach bterm [$block getBTerms] {
    if {![string match "axi${c}_*" [$bterm getName]]} continue
    regsub "^axi${c}_" [$bterm getName] axi_ inner
    set iterm [$inst findITerm $inner]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      # The beat address bits below 32 bytes, which the partition does not read
      incr unread
      continue
    }
    # The floorplan left a buffer at each port; the chain runs from it to the partition pin
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      error "fabric: u_chan$c/$inner has [llength [$net getITerms]] cell pins, the chain expects the port buffer and the partition pin"
    }
    lassign [pin_centre [[lindex [$bterm getBPins] 0] getBBox]] port_x port_y
    port_buffer_home $net $inst $port_x $port_y east
    set pin_x [expr {[ord::dbu_to_microns [lindex [$inst getLocation] 0]] + \
      [lindex [pin_centre [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]] 0]}]
    set length [expr {($port_x - $pin_x) + ($port_y - $part_top)}]
    set first [expr {min($clear, $port_x - $pin_x)}]
    set stages [expr {int(ceil(($length - $first) / $segment))}]
    if {$length <= $segment} continue
    set pin [get_pins u_chan$c/[[$iterm getMTerm] getName]]

    if {[$iterm isInputSignal]} {
      # Into the partition: each stage goes in before the one nearer the partition
      set load $pin
      for {set k $stages} {$k >= 1} {incr k -1} {
        set at [path_point $port_x $port_y $pin_x $part_top [expr {$first + ($length - $first) * ($k - 1) / $stages}]]
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $load -location $at \
          -buffer_name fabric_rep -net_name fabric_net]
        lappend repeaters $buffer
        set load [get_pins -of_objects $buffer -filter "direction == input"]
      }
    } else {
      # Out of the partition: each stage goes in right after the partition pin, the one nearest the port first
      for {set k 1} {$k <= $stages} {incr k} {
        set at [path_point $port_x $port_y $pin_x $part_top [expr {$first + ($length - $first) * ($k - 1) / $stages}]]
        set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -location $at \
          -buffer_name fabric_rep -net_name fabric_net]
        lappend repeaters $buffer
      }
    }
    incr chains
  }
}

# Repair keeps the stages and the wires between them; the port's own wire stays free for its buffer
set held_nets {}
foreach buffer $repeaters {
  foreach net [get_nets -of_objects [get_pins -of_objects $buffer]] {
    if {[llength [get_ports -quiet -of_objects $net]] == 0} {
      lappend held_nets $net
    }
  }
}
set_dont_touch $repeaters
set_dont_touch [lsort -unique $held_nets]
puts "fabric: $chains nets of channels 0 to 3 in chains of [llength $repeaters] repeaters, $unread ports unread"
