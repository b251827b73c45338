source $::env(WOU_TOP_DIR)/clocks.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster $::env(TRUNK_BUFFER)]
set delay_master [$db findMaster $::env(TRUNK_DELAY_BUFFER)]
set segment [ord::microns_to_dbu $::env(TRUNK_SEGMENT_UM)]

# WIRE ESTIMATE
# The platform prices clock wires at 51 ohm/um, the trunk's layer at about 12. Clock nets above the leaves
# are priced by their routing layers, which the floorplan stored before they moved up to the trunk's.
set_wire_rc -clock -layer $::env(TRUNK_LAYER)
set top_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -clock $::env(TRUNK_LAYER)-$top_layer

# Balanced binary tree along one street line to the taps, each tap a list of x y and load pin. Nodes stand
# midway between their children, and every edge of a level gets as many repeaters as the longest one
# needs, so each tap sees the same wire and the same buffers. A tap buffer beside each load pin keeps the
# long wires off the nets that reach clock pins, which route on the signal layers.
# With a delay cell given, each tap starts with TRUNK_TAP_DELAYS delay buffers on the line, a chain that
# the balance on the global routes lengthens or shortens until its port meets the ports' mean.
proc trunk_tree {prefix master segment line from input taps {tap_delay ""}} {
  set levels [list [lmap tap [lsort -integer -index 0 $taps] { list [lindex $tap 0] $tap }]]
  while {[llength [lindex $levels end]] > 1} {
    set nodes [lindex $levels end]
    if {[llength $nodes] % 2} {
      error "trunk: [llength $nodes] nodes on a level of the $prefix tree, not an even count"
    }
    set parents {}
    foreach {left right} $nodes {
      lappend parents [list [expr {([lindex $left 0] + [lindex $right 0]) / 2}] [list $left $right]]
    }
    lappend levels $parents
  }

  # Root node, reached from the driver on its own line
  set root [lindex $levels end 0]
  set length [expr {abs([lindex $from 0] - [lindex $root 0]) + abs([lindex $from 1] - $line)}]
  set count [expr {int(ceil(double($length) / $segment)) - 1}]
  set input [clocks::line ${prefix}_rise $master $count $from [list [lindex $root 0] $line] $input]
  set drivers [list [list $root [clocks::buffer ${prefix}_node0 $master [lindex $root 0] $line $input]]]

  for {set level [expr {[llength $levels] - 2}]} {$level >= 0} {incr level -1} {
    set edges {}
    foreach pair $drivers {
      lassign $pair node net
      foreach child [lindex $node 1] {
        lappend edges [list $node $net $child]
      }
    }
    set longest 0
    foreach edge $edges {
      lassign $edge node net child
      set length [expr {abs([lindex $node 0] - [lindex $child 0])}]
      if {$level == 0} {
        set length [expr {$length + abs($line - [lindex $child 1 1])}]
      }
      set longest [expr {max($longest, $length)}]
    }
    set count [expr {int(ceil(double($longest) / $segment)) - 1}]

    set next {}
    set index 0
    foreach edge $edges {
      lassign $edge node net child
      set name ${prefix}_level[expr {[llength $levels] - 1 - $level}]_$index
      if {$level == 0} {
        lassign [lindex $child 1] x y pin
        set net [clocks::line ${name} $master $count [list [lindex $node 0] $line] [list $x $line] $net]
        if {$tap_delay ne ""} {
          for {set k $::env(TRUNK_TAP_DELAYS)} {$k >= 1} {incr k -1} {
            set net [clocks::buffer ${prefix}_tapdelay${index}_$k $tap_delay $x $line $net]
          }
        }
        set tap [clocks::buffer ${prefix}_tap$index $master $x $y $net]
        $pin disconnect
        $pin connect $tap
      } else {
        set net [clocks::line $name $master $count [list [lindex $node 0] $line] [list [lindex $child 0] $line] $net]
        lappend next [list $child [clocks::buffer ${name} $master [lindex $child 0] $line $net]]
      }
      incr index
    }
    set drivers $next
  }
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  list [$box xCenter] [$box yCenter]
}

# PARTITIONS, GATES AND PORTS
set partitions [clocks::partitions]
set row_top 0
foreach partition $partitions {
  set row_top [expr {max($row_top, [[$partition getBBox] yMax])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set mclk_net [[$block findBTerm mclk] getNet]
set nclk_net [[$block findBTerm nclk] getNet]

# MCLK TRUNK
# Root at the mid-south pin, up the channel to the street line, then the binary tree to one tap beside
# each regional gate
set mclk_taps {}
foreach partition $partitions {
  set gate [clocks::gate_of $partition]
  set clock_pin ""
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] eq $mclk_net} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq ""} {
    error "trunk: [$gate getName] does not take mclk straight from the pin"
  }
  set box [$clock_pin getBBox]
  lappend mclk_taps [list [$box xCenter] [$box yCenter] $clock_pin]
}
lassign [pin_centre [$block findBTerm mclk]] pin_x pin_y
set root_y [expr {$pin_y + [ord::microns_to_dbu 1.5]}]
set mclk_root [clocks::buffer mclk_trunk_root $trunk_master $pin_x $root_y $mclk_net]
set mclk_line [expr {$row_top + [ord::microns_to_dbu 8.0]}]
trunk_tree mclk_trunk $trunk_master $segment $mclk_line [list $pin_x $root_y] $mclk_root \
  $mclk_taps $delay_master

# Top branch: the top's registers hang on a tree of the tree builder's own, which starts at the street line
# after a chain of delay buffers up the channel. post_cts.tcl sets the chain's length.
set branch_x [expr {$pin_x + [ord::microns_to_dbu 2.0]}]
set rise_count [expr {int(ceil(double($mclk_line - $root_y) / $segment))}]
set top_input [clocks::line mclk_top_delay $delay_master $rise_count [list $branch_x $root_y] \
  [list $branch_x $mclk_line] $mclk_root]
set mclk_top [clocks::buffer mclk_top_root $delay_master $branch_x $mclk_line $top_input]

# Bank macros: the tree builder would put them on a tree of their own, clocked well ahead of the registers,
# and they stand 150 um and more from the registers' leaves. They get a tree of their own behind a second
# chain from the top branch, which post_cts.tcl sets to meet the registers.
set macro_pins {}
set macro_x 0
set macro_low ""
foreach iterm [$mclk_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend macro_pins $iterm
  set macro_x [expr {$macro_x + [[$iterm getBBox] xCenter]}]
  set bottom [[$inst getBBox] yMin]
  set macro_low [expr {$macro_low eq "" ? $bottom : min($macro_low, $bottom)}]
}
set tree_nets [list [$mclk_top getName]]
if {[llength $macro_pins]} {
  set bank_at [list [expr {$macro_x / [llength $macro_pins]}] [expr {$macro_low - [ord::microns_to_dbu 3.0]}]]
  set length [expr {abs([lindex $bank_at 0] - $branch_x) + abs([lindex $bank_at 1] - $mclk_line)}]
  set bank_input [clocks::line mclk_bank_delay $delay_master [expr {int(ceil(double($length) / $segment))}] \
    [list $branch_x $mclk_line] $bank_at $top_input]
  set mclk_bank [clocks::buffer mclk_bank_root $delay_master {*}$bank_at $bank_input]
  foreach iterm $macro_pins {
    $iterm disconnect
    $iterm connect $mclk_bank
  }
  lappend tree_nets [$mclk_bank getName]
}
foreach iterm [$mclk_net getITerms] {
  if {[$iterm getInst] in $clocks::cells} continue
  $iterm disconnect
  $iterm connect $mclk_top
}

# NCLK TRUNK
# Root below the pin at the inner corner, down to its own street line, then the same binary tree to a tap
# beside each partition's nclk port
set nclk_taps {}
foreach partition $partitions {
  set iterm [$partition findITerm nclk]
  if {[$iterm getNet] ne $nclk_net} {
    error "trunk: [$partition getName]/nclk is not on the nclk pin"
  }
  lappend nclk_taps [list [[$iterm getBBox] xCenter] [expr {$row_top + $row_height}] $iterm]
}
lassign [pin_centre [$block findBTerm nclk]] pin_x pin_y
set root_y [expr {$pin_y - [ord::microns_to_dbu 1.5]}]
set nclk_root [clocks::buffer nclk_trunk_root $trunk_master $pin_x $root_y $nclk_net]
set nclk_line [expr {$row_top + [ord::microns_to_dbu 14.0]}]
trunk_tree nclk_trunk $trunk_master $segment $nclk_line [list $pin_x $root_y] $nclk_root \
  $nclk_taps

# Top registers on nclk, if any, get a tree of their own from the root
set others {}
foreach iterm [$nclk_net getITerms] {
  if {[$iterm getInst] ni $clocks::cells} {
    lappend others $iterm
  }
}
if {[llength $others]} {
  set nclk_top [clocks::buffer nclk_top_root $trunk_master $pin_x [expr {$root_y - $row_height}] $nclk_root]
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $nclk_top
  }
  lappend tree_nets [$nclk_top getName]
}

# OTHER CLOCKS
# Every other clock gets the tree builder's tree from its pin
foreach clock [all_clocks] {
  if {[get_name $clock] in {mclk nclk}} continue
  foreach source [get_property $clock sources] {
    lappend tree_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
  }
}

# LEGAL PLACES
# Trunk buffers get rows from detailed placement and are then held there, and neither the tree builder nor
# repair may change them
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $clocks::cells {
  $inst setPlacementStatus FIRM
}
set trunk_nets {}
foreach net $clocks::nets {
  if {[$net getName] ni $tree_nets} {
    lappend trunk_nets [$net getName]
  }
}
set_dont_touch [lmap inst $clocks::cells { $inst getName }]
set_dont_touch $trunk_nets

# Double width and spacing on the trunk's long wires
create_ndr -name clock_trunk -width {M2:M7 *2} -spacing {M2:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

puts "trunk: [llength $clocks::cells] buffers, [llength $macro_pins] macro clock pins, tree builder on $tree_nets"
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW_PS) -repair_clock_nets -sink_clustering_enable]
