namespace eval clocks {
  # Cells and nets of the trunks made in this session
  variable cells
  variable nets
  if {![info exists cells]} {
    set cells {}
    set nets {}
  }

  # Partitions: block instances with both clock ports, west to east
  proc partitions {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] || [$master findMTerm mclk] eq "NULL" || [$master findMTerm nclk] eq "NULL"} continue
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
    if {![llength $found]} {
      error "clocks: no partition with mclk and nclk ports"
    }
    lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  # The regional gate that drives a partition's mclk port
  proc gate_of {partition} {
    set net [[$partition findITerm mclk] getNet]
    if {$net eq "NULL" || [set iterm [driver $net]] eq ""} {
      error "clocks: nothing drives [$partition getName]/mclk"
    }
    return [$iterm getInst]
  }

  # Cells from a pin back to the register that drives it, through single-input cells, register last;
  # empty where logic or a port comes first
  proc register_path {iterm} {
    set cells {}
    while {1} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [set from [driver $net]] eq ""} {
        return {}
      }
      set inst [$from getInst]
      if {[[$inst getMaster] isSequential]} {
        return [lappend cells $inst]
      }
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] != 1} {
        return {}
      }
      lappend cells $inst
      set iterm [lindex $inputs 0]
    }
  }

  # The gate's enable path: of its inputs, the one that a register drives
  proc enable_path {gate} {
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} continue
      set cells [register_path $iterm]
      if {[llength $cells]} {
        return $cells
      }
    }
    return {}
  }

  # Late arrival of a clock's rising edge at a pin, in the scene given or the only one; empty if it has none
  proc arrival {pin clock {scene ""}} {
    set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
    with_output_to_variable text [list report_arrival {*}$options -digits 3 $pin]
    foreach line [split $text "\n"] {
      if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
        return $late
      }
    }
    return ""
  }

  proc net {name} {
    variable nets
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    lappend nets $net
    return $net
  }

  # A buffer centred on x y (database units) that the input net drives; its output net is made here
  proc buffer {name master x y input} {
    variable cells
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [net ${name}_out]
    [$inst findITerm Y] connect $output
    lappend cells $inst
    return $output
  }

  # Buffers evenly spaced on the straight line from a driver's place to a load's, neither included
  proc line {prefix master count from to input} {
    lassign $from x0 y0
    lassign $to x1 y1
    for {set k 1} {$k <= $count} {incr k} {
      set share [expr {double($k) / ($count + 1)}]
      set input [buffer ${prefix}_$k $master [expr {$x0 + $share * ($x1 - $x0)}] \
        [expr {$y0 + $share * ($y1 - $y0)}] $input]
    }
    return $input
  }

  proc mean_late {pins} {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
  }

  # Delay buffers named prefix_* in a row from a net, the first driven by it
  proc chain_from {net prefix} {
    set chain {}
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ${prefix}_* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        return $chain
      }
      lappend chain $next
      set net [[$next findITerm Y] getNet]
    }
  }

  # Adds change delay buffers at the head of a chain from the start net to the cell named end, or takes
  # -change of them off, and returns the new chain
  proc rechain {start prefix end chain change} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(TRUNK_DELAY_BUFFER)]
    set first [[[driver $start] getInst] getLocation]
    for {set k 0} {$k < $change} {incr k} {
      if {[llength $chain]} {
        set head [[lindex $chain 0] findITerm A]
      } else {
        set head [[$block findInst $end] findITerm A]
      }
      set index 1
      while {[$block findInst ${prefix}_added_$index] ne "NULL"} {
        incr index
      }
      set output [buffer ${prefix}_added_$index $master {*}$first $start]
      $head disconnect
      $head connect $output
      set chain [linsert $chain 0 [$block findInst ${prefix}_added_$index]]
    }
    for {set k 0} {$k > $change} {incr k -1} {
      set head [lindex $chain 0]
      set output [[$head findITerm Y] getNet]
      set loads [lmap pin [$output getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
      # The last buffer's output is the tap's own input net, which the trunk holds
      $output setDoNotTouch false
      odb::dbInst_destroy $head
      odb::dbNet_destroy $output
      foreach pin $loads {
        $pin connect $start
      }
      set chain [lrange $chain 1 end]
    }
    return $chain
  }

  # The chain evenly on the line from the start net's driver to the cell named end
  proc spread_chain {chain start end} {
    set first [[[driver $start] getInst] getLocation]
    set last [[[ord::get_db_block] findInst $end] getLocation]
    set count [llength $chain]
    set index 1
    foreach inst $chain {
      set share [expr {double($index) / ($count + 1)}]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {round([lindex $first 0] + $share * ([lindex $last 0] - [lindex $first 0]))}] \
        [expr {round([lindex $first 1] + $share * ([lindex $last 1] - [lindex $first 1]))}]
      incr index
    }
  }

  # Adds delay buffers at the head of a chain, or takes them off, until the mean late arrival at the
  # measured pins is within half a buffer of the target (a script). The chain then stands evenly spread
  # between the start net's driver and the cell after it, and held. On global routes each change is
  # routed before it is measured.
  proc balance {parasitics start prefix end pins target} {
    set block [ord::get_db_block]
    set chain [chain_from $start $prefix]
    # The cell after the chain may be held, and its input is rewired when the chain is empty
    set end_inst [$block findInst $end]
    set end_held [$end_inst isDoNotTouch]
    $end_inst setDoNotTouch false
    if {[llength $chain]} {
      unset_dont_touch [concat [lmap inst $chain { $inst getName }] [lmap inst $chain { [[$inst findITerm A] getNet] getName }]]
    }

    set step 20.0
    set change 0
    for {set round 0} {$round < 8} {incr round} {
      estimate_parasitics -$parasitics
      set goal [uplevel #0 $target]
      set mean [mean_late $pins]
      if {$change != 0} {
        set step [expr {max(5.0, ($mean - $before) / $change)}]
      }
      puts [format "clocks: %s at %.1f ps against %.1f ps, %d delay buffers" $prefix $mean $goal [llength $chain]]
      set change [expr {int(round(($goal - $mean) / $step))}]
      set change [expr {max($change, -[llength $chain])}]
      if {$change == 0} break
      set before $mean
      if {$parasitics eq "global_routing"} {
        global_route -start_incremental
      }

      set chain [rechain $start $prefix $end $chain $change]
      spread_chain $chain $start $end
      global_connect
      detailed_placement
      foreach inst $chain {
        $inst setPlacementStatus FIRM
      }
      if {$parasitics eq "global_routing"} {
        global_route -end_incremental
      }
    }
    $end_inst setDoNotTouch $end_held
    if {[llength $chain]} {
      set_dont_touch [concat [lmap inst $chain { $inst getName }] [lmap inst $chain { [[$inst findITerm A] getNet] getName }]]
    }
  }

  # The partitions' clock ports are to be clocked together. On the global routes the trunk's west half
  # came 30 to 90 ps after the east half where the street is crowded, so each tap's chain of delay
  # buffers is set until its port meets the ports' mean, within half a buffer. A chain may give back all
  # of its buffers: kept at one, partition 2's port stayed 47 ps after the mean. Set to the latest port
  # instead, the chains crept up with every buffer added, and the ports came to 423 ps.
  proc port_mean {} {
    variable ports
    mean_late $ports
  }

  proc balance_taps {parasitics} {
    variable ports
    set block [ord::get_db_block]
    set ports [lmap partition [partitions] { get_pins [$partition getName]/mclk }]
    foreach partition [partitions] {
      set gate [gate_of $partition]
      set tap [[driver [[$gate findITerm CLK] getNet]] getInst]
      if {![regexp {^mclk_trunk_tap(\d+)$} [$tap getName] -> index]} {
        error "clocks: [$gate getName] is not driven by a trunk tap"
      }
      set head [$tap findITerm A]
      while {[string match mclk_trunk_tapdelay${index}_* [[set inst [[driver [$head getNet]] getInst]] getName]]} {
        set head [$inst findITerm A]
      }
      balance $parasitics [$head getNet] mclk_trunk_tapdelay$index [$tap getName] \
        [list [get_pins [$partition getName]/mclk]] {clocks::port_mean}
    }
  }

  # The top's registers are to be clocked with the partitions' flops: the mean arrival at the partition
  # ports plus the partition's own insertion. The bank macros are then clocked with the top's registers,
  # and as their chain loads the end of the top's, the top's is set once more after it.
  proc balance_branches {parasitics} {
    variable ports
    variable registers
    set block [ord::get_db_block]
    set ports [lmap partition [partitions] { get_pins [$partition getName]/mclk }]
    set registers {}
    set macros {}
    set partition_names [lmap partition [partitions] { $partition getName }]
    foreach pin [all_registers -clock mclk -clock_pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[$inst getName] in $partition_names} continue
      if {[[$inst getMaster] isBlock]} {
        lappend macros $pin
      } elseif {![[$block findNet [get_full_name [get_nets -of_objects $pin]]] isDoNotTouch]} {
        lappend registers $pin
      }
    }
    set flops {expr {[clocks::mean_late $clocks::ports] + $::env(CHAN_CLOCK_INSERTION_PS)}}
    set root [[[$block findInst mclk_trunk_root] findITerm Y] getNet]
    balance $parasitics $root mclk_top_delay mclk_top_root $registers $flops
    if {[llength $macros]} {
      set branch [[[$block findInst mclk_top_root] findITerm A] getNet]
      balance $parasitics $branch mclk_bank_delay mclk_bank_root $macros {clocks::mean_late $clocks::registers}
      balance $parasitics $root mclk_top_delay mclk_top_root $registers $flops
    }
    return $macros
  }
}

