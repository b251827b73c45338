set misses 0
proc miss {check message} {
  global misses
  puts "FAIL $check: $message"
  incr misses
}
proc pass {check message} {
  puts "PASS $check: $message"
}
proc unreadable {message} {
  puts "ERROR $message"
  exit 2
}

# INPUTS
foreach name {DEF LEF_FILES CONFIG} {
  if {![info exists ::env($name)]} {
    unreadable "$name is not set"
  }
}
foreach path [concat $::env(LEF_FILES) $::env(DEF) $::env(CONFIG)] {
  if {![file readable $path]} {
    unreadable "cannot read $path"
  }
}
if {[catch {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF)
} message]} {
  unreadable "reading the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  unreadable "no design in $::env(DEF)"
}
proc um {value} { ord::dbu_to_microns $value }
set tolerance 0.001

# Anything that fails to read or query below counts as unreadable, not as a miss
if {[catch {
  # OUTLINE
  # The L is six corners: a 2:1 box without its upper-right quarter
  set handle [open $::env(DEF)]
  set text [read $handle]
  close $handle
  if {![regexp {DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;} $text -> corners]} {
    unreadable "no DIEAREA in $::env(DEF)"
  }
  set scale [$block getDefUnits]
  set points [lmap value [regexp -all -inline -- {-?\d+} $corners] { expr {double($value) / $scale} }]
  set xs [lmap {x y} $points { set x }]
  set ys [lmap {x y} $points { set y }]
  set die_w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set die_h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set arm_h [expr {$die_h / 2}]
  set expected [list 0 0 $die_w 0 $die_w $arm_h [expr {$die_w / 2}] $arm_h [expr {$die_w / 2}] $die_h 0 $die_h]
  set found_corners [lsort -unique [lmap {x y} $points { format "%.3f %.3f" $x $y }]]
  set wanted_corners [lsort -unique [lmap {x y} $expected { format "%.3f %.3f" $x $y }]]
  if {[llength $points] != 12 || $found_corners ne $wanted_corners} {
    miss outline "die is not the L with the upper-right quarter cut out: [llength $points] values, corners $found_corners"
  } elseif {abs($die_w - 2 * $die_h) > $tolerance} {
    miss outline "bounding box $die_w x $die_h um is not 2:1"
  } else {
    set area [expr {$die_w * $die_h * 0.75}]
    pass outline [format "L in a %.3f x %.3f um box (%.0f um2), area %.0f um2" $die_w $die_h [expr {$die_w * $die_h}] $area]
  }

  # Nothing may stand in the notch
  set notch_x [ord::microns_to_dbu [expr {$die_w / 2}]]
  set notch_y [ord::microns_to_dbu $arm_h]
  set in_notch {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      lappend in_notch [$inst getName]
    }
  }
  if {[llength $in_notch]} {
    miss outline "[llength $in_notch] instances stand in the notch, such as [lindex $in_notch 0]"
  }

  # PARTITIONS
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wou_chan"} {
      if {![regexp {^u_chan(\d+)$} [$inst getName] -> c]} {
        miss partitions "[$inst getName] is no channel partition name"
        continue
      }
      dict set parts $c $inst
    }
  }
  if {[lsort -integer [dict keys $parts]] ne {0 1 2 3 4 5 6 7}} {
    miss partitions "found [lsort -integer [dict keys $parts]], not u_chan0 to u_chan7"
  } else {
    set row_y [um [[[dict get $parts 0] getBBox] yMin]]
    set widest 0.0
    set row_ok 1
    for {set c 0} {$c < 8} {incr c} {
      set inst [dict get $parts $c]
      set box [$inst getBBox]
      if {[$inst getOrient] ne "R0"} {
        miss partitions "u_chan$c is in [$inst getOrient], not R0"
        set row_ok 0
      }
      if {abs([um [$box yMin]] - $row_y) > $tolerance} {
        miss partitions "u_chan$c stands at y [um [$box yMin]], off the row at $row_y"
        set row_ok 0
      }
      if {[um [$box yMax]] > $arm_h + $tolerance || [um [$box xMin]] < 0 || [um [$box xMax]] > $die_w} {
        miss partitions "u_chan$c is outside the lower arm"
        set row_ok 0
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss partitions "u_chan$c is not fixed"
        set row_ok 0
      }
      if {$c > 0} {
        set gap [expr {[um [$box xMin]] - [um [[[dict get $parts [expr {$c - 1}]] getBBox] xMax]]}]
        if {$gap <= 0} {
          miss partitions "u_chan$c is not east of u_chan[expr {$c - 1}]"
          set row_ok 0
        } elseif {$gap > 12.0 + $tolerance} {
          miss channels [format "channel between u_chan%d and u_chan%d is %.3f um, over 12" [expr {$c - 1}] $c $gap]
          set row_ok 0
        }
        set widest [expr {max($widest, $gap)}]
      }
    }
    if {$row_ok} {
      pass partitions [format "eight in R0, in channel order at y %.3f, channels at most %.3f um" $row_y $widest]
    }
  }

  # Partitions keep M1 to M5: their abstract must block each of those layers
  set master [[ord::get_db] findMaster wou_chan]
  if {$master ne "NULL"} {
    set blocked {}
    foreach obstruction [$master getObstructions] {
      set box $obstruction
      if {[$box getTechLayer] ne "NULL"} {
        dict set blocked [[$box getTechLayer] getName] 1
      }
    }
    set open_layers [lmap layer {M1 M2 M3 M4 M5} { if {[dict exists $blocked $layer]} continue; set layer }]
    if {[llength $open_layers]} {
      miss layers "partition abstract leaves $open_layers open"
    }
  }

  # PINS
  # Side of each port: the edge that its pin touches
  proc side_of {box} {
    global die_w arm_h die_h tolerance
    set x1 [um [$box xMin]]
    set y1 [um [$box yMin]]
    set x2 [um [$box xMax]]
    set y2 [um [$box yMax]]
    if {abs($y1) < $tolerance} { return [list south [expr {($x1 + $x2) / 2}]] }
    if {abs($x1) < $tolerance} { return [list west [expr {($y1 + $y2) / 2}]] }
    if {abs($x2 - $die_w / 2) < $tolerance && $y1 >= $arm_h - $tolerance} { return [list notch_west [expr {($y1 + $y2) / 2}]] }
    if {abs($y2 - $arm_h) < $tolerance && $x1 >= $die_w / 2 - $tolerance} { return [list notch_south [expr {($x1 + $x2) / 2}]] }
    return [list none 0]
  }
  proc span_of {c} {
    global parts
    if {![dict exists $parts $c]} { return {0 0} }
    set box [[dict get $parts $c] getBBox]
    list [um [$box xMin]] [um [$box xMax]]
  }
  set pin_misses 0
  set counts {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      miss pins "$name has no pin"
      incr pin_misses
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    lassign [side_of $box] side at
    set layer [[$box getTechLayer] getName]
    if {[scan $layer M%d level] == 1 && $level > 7} {
      miss layers "$name is on $layer, above M7"
    }
    set want ""
    set within {}
    if {[regexp {^ddr(\d)_} $name -> c]} {
      set want south
      lassign [span_of $c] low high
      set within [list [expr {$low - 6.0}] [expr {$high + 6.0}]]
    } elseif {[regexp {^axi([0-3])_} $name]} {
      set want notch_west
    } elseif {[regexp {^axi([4-7])_} $name]} {
      set want notch_south
    } elseif {[regexp {^(apb_|scan_|test_mode$|pclk$|prst_n$)} $name]} {
      set want west
    } elseif {$name in {mclk mrst_n}} {
      set want south
      set within [list [lindex [span_of 3] 1] [lindex [span_of 4] 0]]
    } elseif {$name in {nclk nrst_n}} {
      set corner_distance [expr {$side eq "notch_south" ? $at - $die_w / 2 : ($side eq "notch_west" ? $at - $arm_h : 1e9)}]
      if {$corner_distance > 10.0} {
        miss pins "$name is [format %.1f $corner_distance] um from the inner corner"
        incr pin_misses
      }
      dict incr counts corner
      continue
    } else {
      miss pins "$name belongs to no side of the plan"
      incr pin_misses
      continue
    }
    if {$side ne $want} {
      miss pins "$name is on the $side side, not $want"
      incr pin_misses
    } elseif {[llength $within] && ($at < [lindex $within 0] || $at > [lindex $within 1])} {
      miss pins [format "%s at x %.3f lies outside %.3f to %.3f" $name $at {*}$within]
      incr pin_misses
    }
    dict incr counts $want
  }
  if {$pin_misses == 0} {
    pass pins "[join [lmap {side count} $counts { format "%s %d" $side $count }] {, }]"
  }

  # BANK FIELD
  # Pins of the macro are on its west edge in R0 and MX, on its east edge in MY and R180
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {^u_bank(\d)_(lo|hi)\M} [$inst getName] -> c half]} {
      miss banks "[$inst getName] belongs to no channel"
      continue
    }
    dict set banks $c $half $inst
  }
  set bank_misses 0
  set pair_x {}
  for {set c 0} {$c < 8} {incr c} {
    if {![dict exists $banks $c lo] || ![dict exists $banks $c hi]} {
      miss banks "channel $c lacks its pair"
      incr bank_misses
      continue
    }
    set edges {}
    foreach half {lo hi} {
      set inst [dict get $banks $c $half]
      set box [$inst getBBox]
      set orient [$inst getOrient]
      switch $orient {
        R0 - MX { dict set edges $half [list west [um [$box xMin]]] }
        MY - R180 { dict set edges $half [list east [um [$box xMax]]] }
        default {
          miss banks "[$inst getName] is turned to $orient, which puts its M4 pins on a horizontal edge"
          incr bank_misses
        }
      }
      if {[um [$box xMin]] < -$tolerance || [um [$box xMax]] > $die_w / 2 + $tolerance || \
          [um [$box yMin]] < $arm_h - $tolerance || [um [$box yMax]] > $die_h + $tolerance} {
        miss banks "[$inst getName] is outside the bank field"
        incr bank_misses
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss banks "[$inst getName] is not fixed"
        incr bank_misses
      }
    }
    if {[dict size $edges] == 2} {
      lassign [dict get $edges lo] lo_side lo_x
      lassign [dict get $edges hi] hi_side hi_x
      set facing [expr {($lo_side eq "east" && $hi_side eq "west" && $hi_x > $lo_x) || \
        ($lo_side eq "west" && $hi_side eq "east" && $lo_x > $hi_x)}]
      if {!$facing} {
        miss banks "pair $c does not face one pin channel"
        incr bank_misses
      }
      dict set pair_x $c [expr {($lo_x + $hi_x) / 2}]
    }
  }
  if {[dict size $pair_x] == 8} {
    set west [tcl::mathfunc::max {*}[lmap c {0 1 2 3} { dict get $pair_x $c }]]
    set east [tcl::mathfunc::min {*}[lmap c {4 5 6 7} { dict get $pair_x $c }]]
    if {$east <= $west} {
      miss banks "pairs of channels 4 to 7 are not nearest the inner corner"
      incr bank_misses
    }
  }
  if {$bank_misses == 0} {
    pass banks "sixteen macros in the bank field, each pair facing its pin channel, pairs 4 to 7 at the inner corner"
  }

  # ROUTING LAYERS
  set handle [open $::env(CONFIG)]
  set config [read $handle]
  close $handle
  set layers {}
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)" $config -> value]} {
      unreadable "$name is not in $::env(CONFIG)"
    }
    dict set layers $name $value
  }
  if {[dict get $layers MAX_ROUTING_LAYER] ne "M7" || [dict get $layers MIN_ROUTING_LAYER] ni {M1 M2}} {
    miss layers "flow routes signals on [dict get $layers MIN_ROUTING_LAYER] to [dict get $layers MAX_ROUTING_LAYER], not within M1 to M7"
  }
  # Signal wires are read from the DEF's NETS section, where each routed segment names its layer
  set high_wires 0
  set nets_start [string first "\nNETS " $text]
  set nets_end [string first "\nEND NETS" $text]
  if {$nets_start >= 0 && $nets_end > $nets_start} {
    set nets [string range $text $nets_start $nets_end]
    set high_wires [regexp -all {(?:ROUTED|NEW)\s+M(?:[89]|[1-9][0-9])\M} $nets]
  }
  if {$high_wires} {
    miss layers "$high_wires routed signal segments above M7"
  }
  if {[dict get $layers MAX_ROUTING_LAYER] eq "M7" && $high_wires == 0} {
    pass layers "signals on [dict get $layers MIN_ROUTING_LAYER] to M7"
  }
} message]} {
  unreadable "checking the layout: $message"
}

if {$misses} {
  puts "check_top_layout: $misses misses"
  exit 1
}
puts "check_top_layout: all targets met"
exit 0
