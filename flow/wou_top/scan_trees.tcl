# TEST CONTROL TREES
# scan_en and test_mode are constant in both modes, so repair leaves them alone, and unbuffered they
# reach the partitions with slews of several ns. Each gets a tree by place: loads are cut into clusters
# of at most 32 within 40 um, each under a buffer at its centre, and those buffers again into clusters
# of at most 8 whose reach triples at each level, up to a single root. Wires longer than 80 um are then
# cut by repeaters on the straight line: with 120 um the global routes gave slews up to 390 ps.
#
# The trees are built after global placement. Built before it, with the chains, their repeaters ended
# up piled at one end of each wire, and the slews reached 0.9 ns on scan_en and 2.9 ns on test_mode.
# They are kept out of later repairs, which would strip them as buffer chains on constant nets.
proc top_split {sinks fanout span} {
  set count [llength $sinks]
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $fanout && max($width, $height) <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  if {$count > $fanout} {
    set clusters [expr {($count + $fanout - 1) / $fanout}]
    set cut [expr {$count * ($clusters / 2) / $clusters}]
  } else {
    set cut [expr {$count / 2}]
  }
  concat [top_split [lrange $sorted 0 [expr {$cut - 1}]] $fanout $span] \
    [top_split [lrange $sorted $cut end] $fanout $span]
}

proc top_pin_place {iterm moved} {
  set name [[$iterm getInst] getName]
  if {[dict exists $moved $name]} {
    return [dict get $moved $name]
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  list $x $y
}

proc top_buffer {block master name x y input} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  list $inst $net
}

proc top_tree {port leaf_cell upper_cell reach_um moved} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findBTerm $port] getNet]
  set sinks [lmap iterm [$root getITerms] { list $iterm {*}[top_pin_place $iterm $moved] }]

  set level 0
  set made {}
  while {[llength $sinks] > 1} {
    set fanout [expr {$level == 0 ? 32 : 8}]
    set span [expr {40 * $dbu * pow(3, $level)}]
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_cell : $upper_cell}]]
    set next {}
    set index 0
    foreach cluster [top_split $sinks $fanout $span] {
      if {[llength $cluster] == 1} {
        lappend next [lindex $cluster 0]
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 1 }]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 2 }]] / [llength $cluster]}]
      lassign [top_buffer $block $master "${port}_tree_${level}_$index" $x $y $root] inst net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend made $inst $net
      lappend next [list [$inst findITerm A] $x $y]
      incr index
    }
    set sinks $next
    incr level
  }

  # Repeaters on long wires, from the load back towards the driver
  set reach [expr {$reach_um * $dbu}]
  set master [[ord::get_db] findMaster $upper_cell]
  set nets [concat [list $root] [lmap {inst net} $made { set net }]]
  set index 0
  foreach net $nets {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set box [[lindex $bterms 0] getBBox]
      set from [list [$box xCenter] [$box yCenter]]
    } else {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set from [top_pin_place $iterm $moved]
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set to [top_pin_place $iterm $moved]
      set distance [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      set stages [expr {int(ceil(double($distance) / $reach)) - 1}]
      set load $iterm
      for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set share [expr {double($stage) / ($stages + 1)}]
        set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
        lassign [top_buffer $block $master "${port}_repeater_$index" $x $y $net] inst stage_net
        $load disconnect
        $load connect $stage_net
        lappend made $inst $stage_net
        set load [$inst findITerm A]
        incr index
      }
    }
  }

  foreach {inst net} $made {
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
  }
  puts "Scan control tree of $port: [expr {[llength $made] / 2 - $index}] buffers in $level levels, $index repeaters"
}

# The regional gates' enable registers move next to their gates before repair (enables.tcl), so their
# scan_en pins are taken there. Left at their placed spots, one hung on a 2.2 ns slew after the clock tree.
source $::env(WOU_TOP_DIR)/clocks.tcl
set moved {}
foreach partition [clocks::partitions] {
  set gate [clocks::gate_of $partition]
  set box [$gate getBBox]
  foreach inst [clocks::enable_path $gate] {
    dict set moved [$inst getName] [list [$box xCenter] [$box yMax]]
  }
}

top_tree scan_en BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R 80 $moved
top_tree test_mode BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R 80 $moved
global_connect
