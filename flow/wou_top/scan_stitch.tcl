source $::env(WOU_TOP_DIR)/scan_rules.tcl

# FIRST PLACEMENT
# The pins are fixed in the floorplan, so the flow skips this placement; the chains are stitched from it
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# SCAN FLOPS BY CLOCK
set block [ord::get_db_block]
set clock_names [dict keys $::env(TOP_SCAN_CHAINS)]
foreach clock $clock_names {
  set flops($clock) {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[top_is_scan_flop $inst]} {
      lappend flops($clock) $inst
      set clocked($inst) $clock
    }
  }
}
foreach inst [$block getInsts] {
  if {[top_is_scan_flop $inst] && ![info exists clocked($inst)]} {
    error "scan stitch: [$inst getName] is clocked by none of $clock_names"
  }
}

# ORDER BY PLACE
# Flops are taken along a Hilbert curve over the die, so that each stretch of the order stays in one
# compact patch wherever the top's logic lies (the inner corner, the bank row, the APB block), and only
# the hops from and to the ports on the west edge are long. The curve runs on a grid of about one micron.
proc top_hilbert_index {side x y} {
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set side 1
while {$side * $dbu < max([$die dx], [$die dy])} {
  set side [expr {$side * 2}]
}
proc top_hilbert_order {insts side die} {
  set cell [expr {double(max([$die dx], [$die dy])) / $side}]
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {min($side - 1, int(([$box xCenter] - [$die xMin]) / $cell))}]
    set y [expr {min($side - 1, int(([$box yCenter] - [$die yMin]) / $cell))}]
    lappend keyed [list [top_hilbert_index $side $x $y] $inst]
  }
  lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }
}

# STITCH
proc top_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc top_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Synthesis ties the top's scan outputs low through a buffer each. The port leaves its net, and cells
# left driving nothing go, back to the tie cell.
proc top_free_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set next "NULL"
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order_file "# chain\tposition\tclock\tinstance"
set chain $::env(TOP_SCAN_FIRST)
foreach clock $clock_names {
  set ordered [top_hilbert_order $flops($clock) $side $die]
  set count [dict get $::env(TOP_SCAN_CHAINS) $clock]
  set length [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $length / $count}]
    set last [expr {($part + 1) * $length / $count - 1}]
    set previous [top_port_net $block "scan_in\[$chain\]"]
    set position 0
    foreach inst [lrange $ordered $first $last] {
      [$inst findITerm SI] connect $previous
      set previous [top_output_net $block $inst]
      puts $order_file "$chain\t$position\t$clock\t[$inst getName]"
      incr position
    }
    top_free_output $block "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    puts "Scan chain $chain: $clock, $position flops"
    incr chain
  }
}
close $order_file
