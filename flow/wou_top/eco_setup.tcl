# SETUP BY THRESHOLD SWAPS
# The hold ECO's cells on the controller inputs cost setup (ddr5_wready -7.5 ps on R8), and the window
# between hold at FF and setup at SS there is about 125 ps of cells at SS. A lower threshold voltage speeds
# a cell more at the slow corner's 0.63 V than at the fast corner, so each failing path's cells go to SLVT
# one by one, from its end backwards, as long as their hold at FF keeps ECO_SETUP_HOLD_MARGIN. The cells
# keep their footprint, so no wire changes.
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

# SWAPS
set swapped 0
set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin]
foreach path $paths {
  set end [get_property $path endpoint]
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {get_full_name [get_property $pin instance]} name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} continue
    if {$inst ni $insts} {
      set insts [linsert $insts 0 $inst]
    }
  }
  foreach inst $insts {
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
puts "eco_setup: after"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# OUTPUTS
write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
source $::env(WOU_TOP_DIR)/physical.tcl
write_verilog -remove_cells [physical_masters] $::env(ECO_NETLIST)
