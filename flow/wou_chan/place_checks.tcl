# DESIGN AND CONSTRAINTS
# The constraints are read from the project, not from the flow's copy, which drops whatever matches nothing
foreach path $::env(CHAN_LIBS) {
  read_liberty $path
}
read_db $::env(CHAN_DB)
read_sdc $::env(CHAN_SDC)
source $::env(CHAN_SETRC)
estimate_parasitics -placement
set mode $::env(SIGNOFF_MODE)
set failures {}

# CONSTRAINTS COVER EVERY ENDPOINT
if {![check_setup -verbose]} {
  lappend failures "check_setup reports unconstrained endpoints, missing port delays, unclocked registers or loops"
}

# MACROS
# Each block is placed, fixed, inside the core, on the placement grid and clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [$box overlaps [$other getBBox]]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins are on no net"
}
# Cells are not yet on their rows, so the grid is checked as at the floorplan
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid of $net: $message"
  }
}

# TIMING BY CLOCK
# Logic depth counts the cell outputs on a path after its launching register or port
proc chan_depth {path_end} {
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  expr {max(0, $depth - 1)}
}

set report [open $::env(CHAN_REPORT) w]
puts $report "mode $mode, slow corner, placement parasitics, 5% derates"
foreach clock {mclk nclk} {
  set ends [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 0.0}]
  set total 0.0
  set failing 0
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $report [format "%s WNS %.1f ps TNS %.1f ps failing endpoints %d of %d" $clock $worst $total $failing [llength $ends]]
  foreach path_end [lrange $ends 0 4] {
    puts $report [format "  %8.1f ps  depth %2d  %s -> %s" [get_property $path_end slack] [chan_depth $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
foreach group [sta::path_group_names] {
  if {$group in {mclk nclk unconstrained}} {
    continue
  }
  set ends [find_timing_paths -path_group [list $group] -group_path_count 3 -sort_by_slack]
  foreach path_end $ends {
    puts $report [format "%s %8.1f ps  %s -> %s" $group [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
close $report
report_checks -path_group mclk -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_group nclk -format full_clock_expanded -fields {fanout cap slew} -digits 1

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: placement checks in mode $mode"
