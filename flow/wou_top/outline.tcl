namespace eval outline {
  variable channel 12.0          ;# widest plain channel between partitions
  variable strip 6.48            ;# port buffer strip under the partitions
  variable margin_least 8.0      ;# end margin of the partition row
  variable core_inset 1.08       ;# die edge to core edge, four rows
  variable x_grid 0.432          ;# sites (0.054) and M5 tracks (0.048) meet here
  variable y_grid 1.08           ;# four rows

  proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
  proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

  # Width and height of a MACRO in a LEF file
  proc lef_size {path name} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp "MACRO\\s+$name\\s.*?SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)" $text -> width height]} {
      error "outline: no SIZE of $name in $path"
    }
    list $width $height
  }

  # Every figure of the floorplan, as a dict
  proc derive {part_w part_h street} {
    variable channel
    variable strip
    variable margin_least
    variable core_inset
    variable x_grid
    variable y_grid

    # Partition row: eight slots, channels of at most 12 um
    set pitch [snap_down [expr {$part_w + $channel}] $x_grid]
    set row_w [expr {7 * $pitch + $part_w}]

    # W from the row and from the lower arm, whichever is larger
    set w_row [expr {$row_w + 2 * $margin_least}]
    set w_arm [expr {4 * ($strip + $part_h + $street)}]
    set die_w [snap_up [expr {max($w_row, $w_arm)}] [expr {4 * $y_grid}]]
    set arm_h [expr {$die_w / 4}]
    set die_h [expr {$die_w / 2}]
    set margin [snap_down [expr {($die_w - $row_w) / 2}] $x_grid]

    set d [dict create part_w $part_w part_h $part_h pitch $pitch channel [expr {$pitch - $part_w}] \
      row_w $row_w margin $margin strip $strip die_w $die_w die_h $die_h arm_h $arm_h \
      street [expr {$arm_h - $strip - $part_h}] street_asked $street inset $core_inset]

    # Partition slots, channel 0 at the west
    for {set c 0} {$c < 8} {incr c} {
      dict set d slot_x$c [expr {$margin + $c * $pitch}]
    }
    dict set d slot_y $strip

    # Bank field: the upper-left arm
    dict set d bank_lx 0.0
    dict set d bank_ly $arm_h
    dict set d bank_ux [expr {$die_w / 2}]
    dict set d bank_uy $die_h
    dict map {key value} $d { expr {round($value * 1000) / 1000.0} }
  }

  # L polygons, counter-clockwise from the origin
  proc die_points {d} {
    set w [dict get $d die_w]
    set h [dict get $d die_h]
    set a [dict get $d arm_h]
    list 0 0 $w 0 $w $a [expr {$w / 2}] $a [expr {$w / 2}] $h 0 $h
  }

  proc core_points {d} {
    set i [dict get $d inset]
    set w [dict get $d die_w]
    set h [dict get $d die_h]
    set a [dict get $d arm_h]
    list $i $i [expr {$w - $i}] $i [expr {$w - $i}] [expr {$a - $i}] [expr {$w / 2 - $i}] [expr {$a - $i}] \
      [expr {$w / 2 - $i}] [expr {$h - $i}] $i [expr {$h - $i}]
  }

  # Lower edge of the bank row, a band above the street
  proc bank_row_y {d} {
    snap_up [expr {[dict get $d bank_ly] + [dict get $d inset] + $::env(BANK_BAND_UM)}] 0.048
  }

  # Band of the west-facing notch edge that holds channel c's fabric pins and port stage, above the bank
  # row, channel 0 lowest
  proc fabric_band {d c bank_height} {
    set low [expr {[bank_row_y $d] + $bank_height + 2.0}]
    set high [expr {[dict get $d die_h] - [dict get $d inset] - 0.5}]
    set band [expr {($high - $low) / 4.0}]
    list [expr {$low + $c * $band}] [expr {$low + ($c + 1) * $band}]
  }

  proc format_points {points} {
    join [lmap value $points { format %.3f $value }] " "
  }
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv what lef street
  lassign [outline::lef_size $lef wou_chan] part_w part_h
  set d [outline::derive $part_w $part_h $street]
  switch $what {
    die { puts [outline::format_points [outline::die_points $d]] }
    core { puts [outline::format_points [outline::core_points $d]] }
    report { dict for {key value} $d { puts [format "%-14s %s" $key $value] } }
    default { error "outline: die, core or report" }
  }
}
