# SETUP BY HOLD CELLS REMOVED, THRESHOLD SWAPS AND SIZES
# Hold buffers that a failing path no longer needs go first (below).
# The hold ECO's cells on the controller inputs cost setup (ddr5_wready -7.5 ps on R8), and the window
# between hold at FF and setup at SS there is about 125 ps of cells at SS. A lower threshold voltage speeds
# a cell more at the slow corner's 0.63 V than at the fast corner, so each failing path's cells go to SLVT
# one by one, from its end backwards, as long as their hold at FF keeps ECO_SETUP_HOLD_MARGIN. Paths whose
# cells are all SLVT already then get the next larger size of a cell where that gains slack, and only the
# nets of resized cells are routed again. On R8's whole run partition 7's zero event into u_order missed
# by 1.1 ps through cells that were all SLVT.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
source $::env(PNR_PROCS)
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(WOU_TOP_DIR)/cuts.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_SETUP_HOLD_MARGIN)

puts "eco_setup: before"
report_worst_slack -max
report_worst_slack -min

proc faster {master} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base vt]} {
    return ""
  }
  set name ${base}_ASAP7_75t_SL
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Next drive strength of the same function and threshold, by name (OR4x1 to OR4x2)
proc larger {master} {
  if {![regexp {^([A-Z0-9]+?)x(\d+)(f?)_(ASAP7_75t_\w+)$} $master -> base drive flat suffix]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib_cell [get_lib_cells */${base}x*_$suffix] {
    set name [get_name $lib_cell]
    if {![regexp "^${base}x(\\d+)f?_$suffix\$" $name -> other] || $other <= $drive} continue
    if {$best eq "" || $other < $best_drive} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

proc hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc path_cells {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {get_full_name [get_property $pin instance]} name]} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} continue
    if {$inst ni $insts} {
      set insts [linsert $insts 0 $inst]
    }
  }
  return $insts
}

# HOLD CELLS, SWAPS AND SIZES
set fillers [lsort -unique [lmap inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} continue
  [$inst getMaster] getName
}]]
remove_fillers
global_route -start_incremental

# HOLD CELLS THAT SETUP NO LONGER AFFORDS
# Repair before routing put chains of up to nine hold buffers on the fabric stages' inputs, with its
# margin of 60 ps and its estimates. On R9d's routed top those paths had 65 to 105 ps of hold at FF, and
# their chains cost the setup misses on nclk (8 cells, 210 ps at SS, on axi4_wvalid into a skid register).
# On each failing path a hold buffer goes where the hold through it, less its own delay on that path,
# keeps ECO_UNHOLD_MARGIN, and its input net takes its loads and is routed again.
set unhold_margin $::env(ECO_UNHOLD_MARGIN)

proc hold_through {name} {
  set paths [find_timing_paths -path_delay min -through [get_pins $name/Y]]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  set in ""
  set out ""
  foreach point [get_property $path points] {
    switch -- [get_full_name [get_property $point pin]] \
      "$name/A" { set in [get_property $point arrival] } \
      "$name/Y" { set out [get_property $point arrival] }
  }
  if {$in eq "" || $out eq ""} {
    return ""
  }
  return [expr {[get_property $path slack] - ($out - $in)}]
}

set unheld_loads {}
set removed 0
set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin]
foreach path $paths {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {get_full_name [get_property $pin instance]} name]} continue
    if {[string match hold* $name] && [get_full_name $pin] eq "$name/Y"} {
      lappend names $name
    }
  }
  set end [get_property $path endpoint]
  foreach name $names {
    if {[get_property $end slack_max] >= $setup_margin} break
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set after [hold_through $name]
    if {$after eq "" || $after < $unhold_margin} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend unheld_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    remove_buffers $name
    incr removed
  }
}
# The nets that took the removed buffers' loads, found from those loads once every removal is done
set unheld {}
foreach load $unheld_loads {
  lassign $load name pin
  if {[set inst [$block findInst $name]] eq "NULL"} continue
  if {[set net [[$inst findITerm $pin] getNet]] ne "NULL"} {
    lappend unheld $net
  }
}
puts "eco_setup: $removed hold buffers removed from failing paths"

# SWAPS
set swapped 0
set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin]
foreach path $paths {
  set end [get_property $path endpoint]
  foreach inst [path_cells $path] {
    if {[get_property $end slack_max] >= $setup_margin} break
    set from [[$inst getMaster] getName]
    if {[set to [faster $from]] eq ""} continue
    replace_cell [$inst getName] $to
    if {[hold_slack $inst] < $hold_margin} {
      replace_cell [$inst getName] $from
    } else {
      incr swapped
    }
  }
}
puts "eco_setup: $swapped cells swapped to SLVT"


# SIZES
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set resized {}
set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin]
foreach path $paths {
  set end [get_property $path endpoint]
  foreach inst [path_cells $path] {
    set before [get_property $end slack_max]
    if {$before >= $setup_margin} break
    set from [[$inst getMaster] getName]
    if {[set to [larger $from]] eq ""} continue
    replace_cell [$inst getName] $to
    if {[get_property $end slack_max] <= $before || [hold_slack $inst] < $hold_margin} {
      replace_cell [$inst getName] $from
    } else {
      $inst setPlacementStatus PLACED
      lappend resized $inst
    }
  }
}
set touched $unheld
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [$iterm getNet]
    }
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
# A swap keeps the footprint, but the incremental session takes the detailed wires off the nets of every
# cell whose master changed. On R11 nine swaps and no size left 15 nets without wires, so every signal
# net without wires is routed again with the rest.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend touched $net
  }
}
set touched [lsort -unique $touched]
puts "eco_setup: [llength $resized] cells sized up, [llength $touched] nets routed again"

# ROUTES, FILL AND OUTPUTS
source $::env(WOU_TOP_DIR)/notch.tcl
set notch [notch_obstruct]
if {[llength $touched]} {
  detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1 -or_seed 7
  source $::env(WOU_TOP_DIR)/markers.tcl
  # The nets of markers between nets are routed again, up to three rounds: on R9d, with hold buffers
  # removed at the inner corner, one round left 6 of them
  set marked_total 0
  foreach seed {11 13 17} {
    set marked [marker_nets $::env(ECO_DRC)]
    if {![llength $marked]} break
    incr marked_total [llength $marked]
    foreach net $marked {
      if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1 -or_seed $seed
  }
  puts "eco_setup: $marked_total nets of markers between nets routed again, [llength [marker_nets $::env(ECO_DRC)]] left"
}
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
  error "$open signal nets have no wires after the setup ECO"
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
puts "eco_setup: after, on the flow's extraction"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
