source $::env(WOU_TOP_DIR)/outline.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $results/3_3_place_gp.odb
read_sdc $results/2_floorplan.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Routing layers as the flow set them, for the global router below
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::env(MIN_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set ::env(MAX_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set ::env(MIN_CLK_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
source $::env(WOU_TOP_DIR)/fastroute.tcl
write_def $results/3_3_place_gp.def

set part [[ord::get_db] findMaster wou_chan]
set d [outline::derive [ord::dbu_to_microns [$part getWidth]] [ord::dbu_to_microns [$part getHeight]] \
  $::env(STREET_UM)]

# TIMING
# Once as placed, then with the repeaters that the next step's repair would add (not saved)
proc timing_table {file} {
  set handle [open $file w]
  puts $handle [format "%-11s %10s %12s %8s" group "WNS (ps)" "TNS (ps)" failing]
  foreach group {mclk nclk pclk {path delay}} {
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0.0] {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr failing
    }
    puts $handle [format "%-11s %10.1f %12.1f %8d" $group $worst $total $failing]
  }
  close $handle
}
proc worst_paths {file} {
  foreach group {mclk nclk pclk {path delay}} {
    report_checks -path_group [list $group] -path_delay max -group_path_count 3 -format full_clock_expanded \
      -fields {fanout capacitance} -digits 1 >> $file
  }
}
timing_table $reports/placed_timing.txt
file delete $reports/placed_paths.txt
worst_paths $reports/placed_paths.txt

# SCAN
source $::env(WOU_TOP_DIR)/scan_report.tcl
set handle [open $reports/placed_scan.txt w]
scan_report $handle $results/scan_chains.txt {estimate_parasitics -placement}
close $handle

# INNER CORNER
# Nets whose guides cross x = W/2 inside the lower arm, by layer and by band: strip, partitions, street
global_route -allow_congestion -verbose -congestion_report_file $reports/placed_congestion.rpt
set middle [ord::microns_to_dbu [expr {[dict get $d die_w] / 2}]]
set strip_top [ord::microns_to_dbu [dict get $d slot_y]]
set row_top [ord::microns_to_dbu [expr {[dict get $d slot_y] + [dict get $d part_h]}]]
set arm_top [ord::microns_to_dbu [dict get $d arm_h]]
set reach [ord::microns_to_dbu 1.5]
set crossing {}
set intruders 0
set corner_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue

  # Demand: nets with pins both east of the inner corner in the lower arm and in the upper-left arm
  set east 0
  set upper 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    if {$x > $middle && $y < $arm_top} { set east 1 }
    if {$x < $middle && $y > $arm_top} { set upper 1 }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] >= $middle && [$box yMax] <= $arm_top} { set east 1 }
    if {[$box xMax] <= $middle && [$box yMin] >= $arm_top} { set upper 1 }
  }
  if {$east && $upper} { incr corner_nets }

  # Crossing: guides on a horizontal layer just west and just east of the line, in one band
  set west {}
  set east {}
  set in_notch 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] >= $middle && [$box yMin] >= $arm_top} { set in_notch 1 }
    set layer [[$guide getLayer] getName]
    if {$layer ni {M2 M4 M6} || [$box yMin] >= $arm_top} continue
    set band [expr {[$box yMin] >= $row_top ? "street" : ([$box yMax] <= $strip_top ? "strip" : "partitions")}]
    if {[$box xMin] <= $middle - $reach && [$box xMax] > $middle - $reach} { dict set west "$layer $band" 1 }
    if {[$box xMin] <= $middle + $reach && [$box xMax] > $middle + $reach} { dict set east "$layer $band" 1 }
  }
  set seen {}
  foreach key [dict keys $west] {
    if {[dict exists $east $key]} { dict set seen $key 1 }
  }
  incr intruders $in_notch
  foreach key [dict keys $seen] {
    dict incr crossing $key
  }
}

# Tracks across that line, by layer and band
proc tracks_in {layer low high} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set count 0
  foreach y [$grid getGridY] {
    if {$y >= $low && $y < $high} {
      incr count
    }
  }
  return $count
}
set handle [open $reports/placed_corner.txt w]
puts $handle [format "%-6s %-11s %8s %8s" layer band nets tracks]
set total_nets 0
foreach layer {M2 M4 M6} {
  foreach {band low high} [list strip 0 $strip_top partitions $strip_top $row_top street $row_top $arm_top] {
    set nets [expr {[dict exists $crossing "$layer $band"] ? [dict get $crossing "$layer $band"] : 0}]
    set tracks [tracks_in $layer $low $high]
    if {$nets == 0 && $tracks == 0} continue
    puts $handle [format "%-6s %-11s %8d %8d" $layer $band $nets $tracks]
    incr total_nets $nets
  }
}
puts $handle "nets across x = W/2 in the lower arm: $total_nets"
puts $handle "nets from east of the corner to the upper-left arm: $corner_nets"
puts $handle "nets routed through the notch: $intruders"
close $handle
write_guides $results/3_3_place_gp.guide

# REPEATERS
if {[info exists ::env(PLACED_REPAIR)] && !$::env(PLACED_REPAIR)} {
  exit
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_design
estimate_parasitics -placement
timing_table $reports/placed_timing_repaired.txt
file delete $reports/placed_paths_repaired.txt
worst_paths $reports/placed_paths_repaired.txt

# Where the new buffers stand: the channels between partitions, the street, the strip or elsewhere
set places {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [$box xCenter]]
  set y [ord::dbu_to_microns [$box yCenter]]
  set place elsewhere
  if {$y < [dict get $d slot_y]} {
    set place strip
  } elseif {$y < [dict get $d slot_y] + [dict get $d part_h]} {
    for {set c 0} {$c < 7} {incr c} {
      if {$x > [dict get $d slot_x$c] + [dict get $d part_w] && $x < [dict get $d slot_x[expr {$c + 1}]]} {
        set place "channel $c-[expr {$c + 1}]"
      }
    }
  } elseif {$y < [dict get $d arm_h]} {
    set place [expr {$x < [dict get $d die_w] / 2 ? "street west" : "street east"}]
  }
  dict incr places $place
}
set handle [open $reports/placed_repeaters.txt w]
dict for {place count} [lsort -stride 2 -index 0 $places] {
  puts $handle [format "%-14s %6d" $place $count]
}
close $handle
