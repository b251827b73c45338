set block [ord::get_db_block]
set part [[ord::get_db] findMaster wou_chan]
set d [outline::derive [ord::dbu_to_microns [$part getWidth]] [ord::dbu_to_microns [$part getHeight]] \
  $::env(STREET_UM)]

# FABRIC REPEATER CHAINS
# The port stages of channels 0 to 3 stand above the bank row, and their wires to the partitions run west
# above the row, down across the bank field and through the street, 250 to 650 um. Repair buffered such
# wires every 50 to 90 um with BUFx6f and BUFx12f, which took up to 280 ps. Wire resistance is small on
# M6 and M7 (an unbuffered 110 um run adds 13 ps), so a few strong stages are faster: each net gets an
# SLVT BUFx16f about every FABRIC_SEGMENT_UM along its path, the first beside the stage, and later
# repairs keep them. The partition's two resets, which the stage drives, take chains too. Channels 4 to 7
# have their stages right above their partitions and need no chain.
set segment $::env(FABRIC_SEGMENT_UM)
set buffer_cell [lindex [get_lib_cells */$::env(FABRIC_REPEATER)] 0]
set part_top [expr {[dict get $d slot_y] + [dict get $d part_h]}]
set bank [[ord::get_db] findMaster fakeram_256x128]
set bank_low [outline::bank_row_y $d]
set bank_high [expr {$bank_low + [ord::dbu_to_microns [$bank getHeight]]}]

# Centre of a pin or a cell, in um
proc box_centre {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Point at distance s along the path west from the stage, then down to the partition pin. No stage can
# stand on a macro, so a point in the bank row goes just above it.
proc path_point {stage_x stage_y pin_x pin_y s bank_low bank_high} {
  set west [expr {$stage_x - $pin_x}]
  if {$s <= $west} {
    return [list [expr {$stage_x - $s}] $stage_y]
  }
  set y [expr {$stage_y - ($s - $west)}]
  if {$y > $bank_low - 1.0 && $y < $bank_high + 1.0} {
    set y [expr {$bank_high + 1.5}]
  }
  list $pin_x $y
}

# PORT BUFFERS
# Global placement can leave a port buffer far from its port. Each goes back beside its port, where
# legalization finds it a site, and the stage's register beside it takes the port's budget.
proc port_buffer_home {net x y side} {
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    set master [$buffer getMaster]
    if {![string match BUF* [$master getName]]} continue
    set gap [ord::microns_to_dbu 1.0]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    if {$side eq "east"} {
      $buffer setLocation [expr {$x - $gap - [$master getWidth]}] [expr {$y - [$master getHeight] / 2}]
    } else {
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - $gap - [$master getHeight]}]
    }
  }
}

set homed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^axi([0-7])_} [$bterm getName] -> c]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  lassign [box_centre [[lindex [$bterm getBPins] 0] getBBox]] port_x port_y
  port_buffer_home $net $port_x $port_y [expr {$c < 4 ? "east" : "north"}]
  incr homed
}

set chains 0
set unread 0
set repeaters {}
for {set c 0} {$c < 4} {incr c} {
  set inst [$block findInst u_chan$c]
  foreach iterm [$inst getITerms] {
    set inner [[$iterm getMTerm] getName]
    if {![string match axi_* $inner] && $inner ni {nrst_n mrst_n}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      # The beat address bits below 32 bytes, which the partition does not read
      incr unread
      continue
    }
    # The stage's end of the wire: its driver into the partition, or its first load out of it
    set stage_end ""
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set stage_end [$other getInst]
        break
      }
    }
    if {$stage_end eq "" || [llength [$net getBTerms]] != 0} {
      error "fabric: u_chan$c/$inner is not wired to its port stage"
    }
    lassign [box_centre [$stage_end getBBox]] stage_x stage_y
    set pin_x [expr {[ord::dbu_to_microns [lindex [$inst getLocation] 0]] + \
      [lindex [box_centre [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]] 0]}]
    set length [expr {abs($stage_x - $pin_x) + ($stage_y - $part_top)}]
    if {$length <= $segment} continue
    set stages [expr {int(ceil($length / $segment))}]
    set pin [get_pins u_chan$c/$inner]

    if {[$iterm isInputSignal]} {
      # Into the partition: each stage goes in before the one nearer the partition
      set load $pin
      for {set k $stages} {$k >= 1} {incr k -1} {
        set at [path_point $stage_x $stage_y $pin_x $part_top [expr {$length * ($k - 1) / $stages}] $bank_low $bank_high]
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $load -location $at \
          -buffer_name fabric_rep -net_name fabric_net]
        lappend repeaters $buffer
        set load [get_pins -of_objects $buffer -filter "direction == input"]
      }
    } else {
      # Out of the partition: each stage goes in right after the partition pin, the one nearest the stage
      # first, and the last beside the pin. Driving a whole segment itself, channel 0's wready output took
      # 318 ps into 37.5 fF after the clock tree of the first trial with the stages.
      for {set k 1} {$k <= $stages} {incr k} {
        set at [path_point $stage_x $stage_y $pin_x $part_top [expr {$length * $k / $stages}] $bank_low $bank_high]
        set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -location $at \
          -buffer_name fabric_rep -net_name fabric_net]
        lappend repeaters $buffer
      }
    }
    incr chains
  }
}

# Repair keeps the stages and the wires between them
set held_nets {}
foreach buffer $repeaters {
  foreach net [get_nets -of_objects [get_pins -of_objects $buffer]] {
    lappend held_nets $net
  }
}
set_dont_touch $repeaters
set_dont_touch [lsort -unique $held_nets]
puts "fabric: $homed port nets, $chains stage wires of channels 0 to 3 in chains of [llength $repeaters] repeaters, $unread pins unread"
