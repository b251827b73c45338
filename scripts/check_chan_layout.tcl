set failures {}
set notes {}

proc fail {text} {
  global failures
  lappend failures $text
}

proc unreadable {text} {
  puts "FAIL: cannot read $text"
  exit 2
}

# INPUTS
foreach name {CHECK_DEF CHECK_CHAINS CHECK_CONFIG CHECK_LEFS} {
  if {![info exists ::env($name)]} {
    unreadable "$name (not set)"
  }
}
foreach path [concat $::env(CHECK_LEFS) [list $::env(CHECK_DEF) $::env(CHECK_CHAINS) $::env(CHECK_CONFIG)]] {
  if {![file readable $path]} {
    unreadable $path
  }
}
foreach path $::env(CHECK_LEFS) {
  if {[catch {read_lef $path} message]} {
    unreadable "$path: $message"
  }
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  unreadable "$::env(CHECK_DEF): $message"
}
# CHECK_EDIT names a script that changes the design first, for the test of this check
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# FLOW SETTINGS
set settings [dict create]
set file [open $::env(CHECK_CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach {name wanted} {MAX_ROUTING_LAYER M5 CHAN_UTILIZATION 58 CHAN_SCAN_CHAINS 8} {
  if {![dict exists $settings $name]} {
    fail "the flow sets no $name"
  } elseif {[dict get $settings $name] ne $wanted} {
    fail "the flow sets $name to [dict get $settings $name], not $wanted"
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set top_level [[$tech findLayer M5] getRoutingLevel]

proc is_sequential {inst} {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]
}

# Cells that the layout tool adds (repair and port buffers, the scan enable tree) and physical cells are no part of the netlist
proc is_added {inst} {
  set master [$inst getMaster]
  expr {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]
    || [regexp {(^|/)(rebuffer|split|input|output|wire|hold|clone|place)\d+$|^scan_en_tree_} [$inst getName]]}
}

# Flops inside a module are synchronizer stages: synthesis keeps only the synchronizer wrappers as modules
proc is_synchronizer {inst} {
  string match */* [$inst getName]
}

# UTILIZATION
set netlist_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {![is_added $inst]} {
    set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $netlist_area / $core_area}]
lappend notes [format "utilization %.2f%% (netlist %.1f um2, core %.1f x %.1f um)" $utilization $netlist_area \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
if {abs($utilization - 58.0) > 1.0} {
  fail [format "utilization %.2f%% is not within a point of 58%%" $utilization]
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
lappend notes [format "SLVT %.1f%% of %d cells" $slvt_share $cells]
if {$slvt_share > 28.0} {
  fail [format "SLVT is %.1f%% of cells, over 28%%" $slvt_share]
}

# PINS AND LAYERS
# ddr_ pins sit on the south edge and all other signal pins on the north edge, on M4 or M5, 1 um clear of
# the corners; supply pins and straps stay on M5 and below
set corner_room [expr {1.0 * $dbu}]
set pin_boxes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "pin $name is not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne "M5"} {
          fail "supply pin $name has a shape on $layer, not M5"
        }
        continue
      }
      if {$layer ni {M4 M5}} {
        fail "pin $name is on $layer, not M4 or M5"
      }
      set want [expr {[string match ddr_* $name] ? "south" : "north"}]
      set on [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
      if {$on ne $want} {
        fail "pin $name is on the $on edge, not the $want edge"
      }
      if {[$box xMin] < [$die xMin] + $corner_room || [$box xMax] > [$die xMax] - $corner_room} {
        fail "pin $name lies within 1 um of a corner"
      }
      lappend pin_boxes [list $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set pin_boxes [lsort -integer -index 2 $pin_boxes]
for {set i 1} {$i < [llength $pin_boxes]} {incr i} {
  lassign [lindex $pin_boxes [expr {$i - 1}]] name_a layer_a xa0 ya0 xa1 ya1
  lassign [lindex $pin_boxes $i] name_b layer_b xb0 yb0 xb1 yb1
  if {$layer_a eq $layer_b && $xb0 < $xa1 && $ya0 < $yb1 && $yb0 < $ya1} {
    fail "pins $name_a and $name_b overlap"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        fail "[$net getName] has a shape on [$layer getName], above M5"
        break
      }
    }
  }
}

# KEEP-OUTS
# Cells stay inside the core and clear of placement blockages; macros, if any, stand in R0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getOrient] ne "R0"} {
      fail "macro [$inst getName] stands in [$inst getOrient], not R0"
    }
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
}
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      fail "[$inst getName] lies in a placement blockage"
    }
  }
}

# SCAN CHAINS
# A chain runs from scan_in[k] through SI and QN of each flop to scan_out[k], through buffers and inverters only
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return ""
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_count [dict get $settings CHAN_SCAN_CHAINS]
set on_chain [dict create]
set traced {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives no chain"
    lappend traced {}
    continue
  }
  set flops {}
  set clocks {}
  set net [$start getNet]
  while 1 {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      fail "chain $chain forks or ends after [llength $flops] flops ([llength $next] next elements)"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $item"
      }
      break
    }
    if {[dict exists $on_chain $item]} {
      fail "[$item getName] is on chain $chain and chain [dict get $on_chain $item]"
      break
    }
    dict set on_chain $item $chain
    lappend flops $item
    dict set clocks [clock_of $item] 1
    if {[is_synchronizer $item]} {
      fail "chain $chain holds the synchronizer stage [$item getName]"
    }
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$item getName], whose QN is open"
      break
    }
  }
  if {[dict size $clocks] != 1 || [lindex [dict keys $clocks] 0] ni {mclk nclk}} {
    fail "chain $chain spans the clocks [dict keys $clocks]"
  }
  lappend notes "chain $chain: [llength $flops] flops on [dict keys $clocks]"
  lappend traced [list [dict keys $clocks] [lmap inst $flops { $inst getName }]]
}
foreach inst [$block getInsts] {
  if {[is_sequential $inst] && ![is_synchronizer $inst] && ![dict exists $on_chain $inst]} {
    fail "flop [$inst getName] is on no chain"
  }
}

# The chain file that the shift simulation reads must match the chains as traced
set file [open $::env(CHECK_CHAINS)]
set listed [dict create]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] chain position clock name
  dict lappend listed $chain $name
  dict set listed_clock $chain $clock
}
close $file
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $traced $chain] clocks names
  if {![dict exists $listed $chain] || [dict get $listed $chain] ne $names} {
    fail "chain $chain differs from the chain file"
  } elseif {[dict get $listed_clock $chain] ne $clocks} {
    fail "chain $chain is on $clocks, the chain file says [dict get $listed_clock $chain]"
  }
}

# VERDICT
foreach note $notes {
  puts "CHECK $note"
}
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS: partition layout meets the floorplan and scan targets"
