source $::env(CHAN_FLOW_DIR)/scan_rules.tcl

# FIRST PLACEMENT
# The pins are fixed in the floorplan, so the flow skips this placement; the chains are stitched from it
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# SCAN FLOPS BY CLOCK
set block [ord::get_db_block]
set flops(mclk) {}
set flops(nclk) {}
foreach clock {mclk nclk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[chan_is_scan_flop $inst]} {
      lappend flops($clock) $inst
      set clocked($inst) $clock
    }
  }
}
set total [expr {[llength $flops(mclk)] + [llength $flops(nclk)]}]
foreach inst [$block getInsts] {
  if {[chan_is_scan_flop $inst] && ![info exists clocked($inst)]} {
    error "scan stitch: [$inst getName] is clocked by neither mclk nor nclk"
  }
}

# CHAINS PER CLOCK
# The chains are split by flop count, at least one for each clock; mclk takes the low indexes
set chains $::env(CHAN_SCAN_CHAINS)
set nclk_chains [expr {int(round(double($chains) * [llength $flops(nclk)] / $total))}]
set nclk_chains [expr {max(1, min($chains - 1, $nclk_chains))}]
set chain_count(mclk) [expr {$chains - $nclk_chains}]
set chain_count(nclk) $nclk_chains

# ORDER BY PLACE
# Flops are taken row band by row band, west to east and back, and cut into chains of equal length,
# so that each chain covers one stretch of the core. lsort is stable, so the sort along the band
# followed by the sort by band keeps the serpentine order.
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {4 * 0.27 * $dbu}]
proc chan_serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# STITCH
proc chan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc chan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The scan outputs were tied low in synthesis; their tie cells go
proc chan_free_output {block name} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old eq "NULL"} {
    return
  }
  $bterm disconnect
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order_file "# chain\tposition\tclock\tinstance"
set chain 0
foreach clock {mclk nclk} {
  set ordered [chan_serpentine $flops($clock) $band_height]
  set count $chain_count($clock)
  set length [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $length / $count}]
    set last [expr {($part + 1) * $length / $count - 1}]
    set previous [chan_port_net $block "scan_in\[$chain\]"]
    set position 0
    foreach inst [lrange $ordered $first $last] {
      [$inst findITerm SI] connect $previous
      set previous [chan_output_net $block $inst]
      puts $order_file "$chain\t$position\t$clock\t[$inst getName]"
      incr position
    }
    chan_free_output $block "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    puts "Scan chain $chain: $clock, $position flops"
    incr chain
  }
}
close $order_file

# SCAN ENABLE TREE
# scan_en reaches every scan flop through a tree of buffers at the centres of clusters of at most
# 32 loads, built bottom up. The tree is kept out of later repairs, which would strip it as an
# unneeded buffer chain on a net that functional mode holds constant.
set fanout 32
proc chan_split {sinks fanout} {
  set count [llength $sinks]
  if {$count <= $fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set clusters [expr {($count + $fanout - 1) / $fanout}]
  set cut [expr {$count * ($clusters / 2) / $clusters}]
  concat [chan_split [lrange $sorted 0 [expr {$cut - 1}]] $fanout] [chan_split [lrange $sorted $cut end] $fanout]
}

set scan_enable [$block findNet scan_en]
set sinks {}
foreach iterm [$scan_enable getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend sinks [list $iterm $x $y]
}
# Buffers above the first level drive clusters spread over the partition, where a BUFx4f left the
# first level's inputs at the slew limit after extraction
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set upper_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set level 0
set made 0
set tree {}
while {[llength $sinks] > $fanout} {
  set next {}
  set cluster_index 0
  foreach cluster [chan_split $sinks $fanout] {
    set name "scan_en_tree_${level}_$cluster_index"
    set inst [odb::dbInst_create $block [expr {$level ? $upper_master : $leaf_master}] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    set x [expr {int([tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 1 }]] / [llength $cluster])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 2 }]] / [llength $cluster])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $scan_enable
    lappend tree $inst $net
    lappend next [list [$inst findITerm A] $x $y]
    incr cluster_index
    incr made
  }
  set sinks $next
  incr level
}
foreach {inst net} $tree {
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
}
global_connect
puts "Scan enable tree: $made buffers in $level levels"

write_def $::env(RESULTS_DIR)/3_1_place_gp_skip_io.def
