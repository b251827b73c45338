# SLEWS ON THE DETAILED ROUTES
# On the extraction of the routed top R5, 57 nets were over the slew limit of 320 ps at SS, up to 462 ps.
# Most start at a partition output (zero events, bank buses and requests), whose drivers inside the
# partition see 50 to 77 um of top wire to the first buffer, which placement put beyond the crowded
# street edge. The others are small buffers, inverters and flops driving 30 to 95 um. This ECO puts a
# buffer at each such partition pin, sizes up each such top driver or else buffers its wire, locks every
# other cell, and routes only the nets it touched.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
source $::env(PNR_PROCS)
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(WOU_TOP_DIR)/cuts.tcl
extract_for_timing $::env(RCX_RULES)
set block [ord::get_db_block]

# NETS OVER THE LIMIT
# Stronger cells of the same function, by name
proc stronger {master} {
  set sizes {
    BUFx2 BUFx6f BUFx3 BUFx6f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx12f BUFx8 BUFx12f
    BUFx12f BUFx16f INVx1 INVx3 INVx2 INVx4 INVx3 INVx5 SDFHx1 SDFHx3 SDFHx2 SDFHx4 NAND2x1 NAND2x2
  }
  if {![regexp {^([A-Za-z0-9]+?)_(ASAP7_75t_\w+)$} $master -> base suffix] || ![dict exists $sizes $base]} {
    return ""
  }
  set name "[dict get $sizes $base]_$suffix"
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# The pins come from this extraction, or from slew reports of the sign-off command's timing check where
# SLEW_REPORTS names them: on nets of several loads it reads up to 64 ps more than this session does
# from the same SPEF (R11: 349 against 285 ps on a test-mode net of eight loads)
set texts {}
if {[info exists ::env(SLEW_REPORTS)] && [string trim $::env(SLEW_REPORTS)] ne ""} {
  foreach report $::env(SLEW_REPORTS) {
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp -line {^max slew$} $text]} {
      error "$report is no slew report"
    }
    lappend texts $text
  }
} else {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  lappend texts $text
}
set nets {}
foreach text $texts {
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
      if {[set iterm [$block findITerm $name]] eq "NULL"} {
        error "no pin $name in the database"
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
}
puts "eco_slew: [dict size $nets] nets over the limits of slew or capacitance"

# Loads of a net whose farthest load lies over SLEW_WIRE_UM from its driver, as groups of x y (um) and
# load pins where a buffer is to drive them: a single load from midway, more loads in two halves along
# the wire's longer side, each from its middle
proc wire_groups {driver net} {
  lassign [$driver getAvgXY] ok driver_x driver_y
  set loads {}
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    lappend loads [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [get_pins [$iterm getName]]]
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {[llength [$net getBTerms]] || ![llength $loads] || [ord::dbu_to_microns $far] < $::env(SLEW_WIRE_UM)} {
    return ""
  }
  set parts [list $loads]
  if {[llength $loads] > 1} {
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $loads]
    set half [expr {[llength $loads] / 2}]
    set parts [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
  }
  set groups {}
  foreach part $parts {
    set x [expr {[tcl::mathop::+ {*}[lmap load $part { lindex $load 0 }]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $part { lindex $load 1 }]] / [llength $part]}]
    if {[llength $part] == 1} {
      set x [expr {($x + [ord::dbu_to_microns $driver_x]) / 2}]
      set y [expr {($y + [ord::dbu_to_microns $driver_y]) / 2}]
    }
    lappend groups [list $x $y [lmap load $part { lindex $load 2 }]]
  }
  return $groups
}

proc add_changed {inst} {
  upvar changed changed touched touched
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [$iterm getNet]
    }
  }
}

# EDITS
set fillers [lsort -unique [lmap inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} continue
  [$inst getMaster] getName
}]]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set buffer_cell [lindex [get_lib_cells */$::env(SLEW_BUFFER)] 0]
set wire_buffer_cell [lindex [get_lib_cells */$::env(SLEW_WIRE_BUFFER)] 0]
set touched {}
set changed {}
set left {}
global_route -start_incremental
dict for {name net} $nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    lappend left $name
    continue
  }
  set inst [$driver getInst]
  # A held net keeps its cells and wires and gets a stronger driver only, unless its wire is long: the
  # corner stages of the bus lanes drive 170 um each
  if {[[$inst getMaster] getType] eq "BLOCK" && ![$net isDoNotTouch]} {
    # A buffer 2 um outside the partition, beside its pin
    lassign [$driver getAvgXY] ok x y
    set box [$inst getBBox]
    set gap [ord::microns_to_dbu 2.0]
    if {$y >= [$box yMax] - $gap} {
      set y [expr {[$box yMax] + $gap}]
    } elseif {$y <= [$box yMin] + $gap} {
      set y [expr {[$box yMin] - $gap}]
    }
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name slew_eco -net_name slew_eco_net]
    set added [$block findInst [get_full_name $buffer]]
    lappend changed $added
    foreach iterm [$added getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
  } elseif {[set groups [wire_groups $driver $net]] ne ""} {
    # Long wires get buffers, since a larger driver does not shorten them. A held net stays held in
    # both its parts (a fabric chain's hop of 240 um to a partition pin).
    set held [$net isDoNotTouch]
    set held_driver [$inst isDoNotTouch]
    $net setDoNotTouch false
    $inst setDoNotTouch false
    set held_loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isDoNotTouch]} {
        lappend held_loads [$iterm getInst]
        [$iterm getInst] setDoNotTouch false
      }
    }
    foreach group $groups {
      lassign $group x y pins
      set buffer [insert_buffer -buffer_cell $wire_buffer_cell -load_pins $pins -location [list $x $y] \
        -buffer_name slew_eco -net_name slew_eco_net]
      set added [$block findInst [get_full_name $buffer]]
      add_changed $added
      if {$held || $held_driver} {
        $added setDoNotTouch true
      }
      if {$held} {
        [[$added findITerm Y] getNet] setDoNotTouch true
      }
    }
    $net setDoNotTouch $held
    $inst setDoNotTouch $held_driver
    foreach load $held_loads {
      $load setDoNotTouch true
    }
  } elseif {[set master [stronger [[$inst getMaster] getName]]] ne ""} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch false
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $held
    $inst setPlacementStatus PLACED
    add_changed $inst
  } elseif {![$net isDoNotTouch]} {
    # A buffer beside a driver that no larger cell replaces
    lassign [$driver getAvgXY] ok x y
    set buffer [insert_buffer -buffer_cell $wire_buffer_cell -net [get_nets $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name slew_eco -net_name slew_eco_net]
    add_changed [$block findInst [get_full_name $buffer]]
  } else {
    lappend left $name
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach net [lsort -unique $touched] {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco_slew: [llength $changed] cells added or sized up, [llength [lsort -unique $touched]] nets routed again, left: $left"

# ROUTES, FILL AND OUTPUTS
# The notch is an obstruction again while the router works, which also moves the wires that the route
# stage laid within spacing of its edges
source $::env(WOU_TOP_DIR)/notch.tcl
set notch [notch_obstruct]
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1 -or_seed 7

# The router rests on the markers of the port pins against the notch, so nets of markers between nets
# lose their wires and are routed once more with another seed (two shorts after R5's second slew pass)
source $::env(WOU_TOP_DIR)/markers.tcl
set marked [marker_nets $::env(ECO_DRC)]
if {[llength $marked]} {
  foreach net $marked {
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1 -or_seed 11
}
puts "eco_slew: [llength $marked] nets of markers between nets routed again, [llength [marker_nets $::env(ECO_DRC)]] left"
foreach obstruction $notch {
  odb::dbObstruction_destroy $obstruction
}
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
if {$open} {
  error "$open signal nets have no wires after the slew ECO"
}
if {[llength [set inside [notch_wires]]]} {
  error "[llength $inside] nets have wires in the notch, the first [lindex $inside 0]"
}
filler_placement $fillers
global_connect
write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
source $::env(WOU_TOP_DIR)/physical.tcl
write_verilog -remove_cells [physical_masters] $::env(ECO_NETLIST)
extract_for_timing $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
