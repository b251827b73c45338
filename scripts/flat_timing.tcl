set lines {}
set failures {}
set summary ""

# Report, verdict last, and the exit status: 0 on PASS, 1 on FAIL
proc finish {} {
  global lines failures summary
  if {[llength $failures]} {
    foreach failure $failures {
      lappend lines "FAIL flat_timing: $failure"
    }
  } else {
    lappend lines "PASS flat_timing: $summary"
  }
  puts [join $lines "\n"]
  if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    set handle [open $::env(REPORT) w]
    puts $handle [join $lines "\n"]
    close $handle
  }
  exit [expr {[llength $failures] > 0}]
}

# Worst slack, total negative slack and failing count of path ends; worst is empty where there are none
proc slacks {ends} {
  set worst ""
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list $worst $total $failing
}

# Earliest and latest of {arrival pin} pairs, with the pin of the latest
proc spread {arrivals} {
  set sorted [lsort -real -index 0 $arrivals]
  list [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $sorted end 1]
}

# INPUTS
foreach name {TOP_NETLIST TOP_SPEF CHAN_NETLIST CHAN_SPEF LIB_FILES SDC MODE CORNER REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    lappend failures "$name is not set"
  }
}
if {[llength $failures]} {
  finish
}
set case [expr {[info exists ::env(CASE)] ? $::env(CASE) : ""}]
foreach path [concat $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(CHAN_NETLIST) $::env(CHAN_SPEF) \
    $::env(LIB_FILES) $::env(SDC) $case] {
  if {![file readable $path]} {
    lappend failures "cannot read $path"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift}} {
  lappend failures "unknown mode $mode"
}
if {[llength $failures]} {
  finish
}
lappend lines "Flat timing of wou_top at the $corner corner in $mode mode (times in ps)"
lappend lines "top: $::env(TOP_NETLIST) $::env(TOP_SPEF)"
lappend lines "partition: $::env(CHAN_NETLIST) $::env(CHAN_SPEF)"
if {$case ne ""} {
  lappend lines "case: $case"
}
lappend lines ""

# DESIGN
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(CHAN_NETLIST)
read_verilog $::env(TOP_NETLIST)
source $::env(PNR_PROCS)
if {![link_strict wou_top]} {
  lappend failures "the netlists do not link: a cell is in no library"
  finish
}
set channels {0 1 2 3 4 5 6 7}
set partitions [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == wou_chan" *] { get_full_name $cell }]]
if {$partitions ne [lmap channel $channels { string cat u_chan $channel }]} {
  lappend failures "partitions found: [join $partitions], not u_chan0 to u_chan7"
  finish
}

# CONSTRAINTS AND PARASITICS
# The SDC goes first, since a load set after read_spef is timed wrongly until the SPEF is read again
set ::env(SIGNOFF_MODE) $mode
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(CHAN_SPEF)
}
set_propagated_clock [all_clocks]
if {$case ne ""} {
  source $case
}

# ANNOTATION
# A driver without parasitics counts only where its net has a load: unused outputs (CON of the adders)
# and unread input ports have no wire in either SPEF
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set listed [dict create unannotated {} {partially unannotated} {}]
set found {}
set kind ""
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set found $kind $count
  } elseif {$kind ne "" && [string trim $line] ne ""} {
    dict lappend listed $kind [string trim $line]
  }
}
set loaded [dict create top 0 partitions 0]
set dangling [dict create top 0 partitions 0]
if {[dict size $found] != 2 || [dict get $found unannotated] != [llength [dict get $listed unannotated]]
    || [dict get $found {partially unannotated}] != [llength [dict get $listed {partially unannotated}]]} {
  lappend failures "the annotation report was not read"
} else {
  dict for {kind names} $listed {
    foreach name $names {
      set scope [expr {[regexp {^u_chan[0-9]+/} $name] ? "partitions" : "top"}]
      set driver [get_pins -quiet $name]
      if {$driver eq ""} {
        set driver [get_ports -quiet $name]
      }
      set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
      if {$kind eq "unannotated" && $driver ne "" && ($net eq ""
          || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
             + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0)} {
        dict incr dangling $scope
      } else {
        dict incr loaded $scope
      }
    }
  }
}
lappend lines "PARASITICS"
lappend lines [format "nets without parasitics: partitions %d, top %d (and %d and %d unloaded drivers)" \
  [dict get $loaded partitions] [dict get $loaded top] [dict get $dangling partitions] [dict get $dangling top]]
lappend lines ""
dict for {scope count} $loaded {
  if {$count > 0} {
    lappend failures "$count nets of the $scope have no parasitics"
  }
}

# PORT BUDGETS
# wou_top.sdc is read with the tree not marked built, so its port budgets count from the ideal clock. Built,
# its helper would take the mean over every register of the clock, and OpenSTA cannot replace a delay that
# has a reference pin. Each group of ports (one channel's axi or ddr ports, the apb ports) is timed again
# from the mean arrival of its clock at its port registers, which are the capture registers of its input
# paths and the launch registers of its output paths. A -reference_pin at the register nearest that mean
# keeps the delays on their clock, so the crossing exceptions still apply, and gives them that register's
# latency at this corner, late for setup and early for hold. Budgets (ps) as in wou_top.sdc, minimum 0.
set budgets {}
foreach channel $channels {
  lappend budgets axi$channel nclk 450
}
foreach channel $channels {
  lappend budgets ddr$channel mclk 440
}
lappend budgets apb pclk 5000

set registers {}
foreach clock {mclk nclk pclk} {
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne "fakeram_256x128"} {
      dict set registers [get_full_name $cell] [list $clock $pin]
    }
  }
}

# Register cells at the far ends of path ends, whose pins are named by property (startpoint, endpoint)
proc far_cells {ends property} {
  set cells {}
  foreach end $ends {
    set pin [get_property $end $property]
    if {[string first / [get_full_name $pin]] >= 0} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  dict keys $cells
}

set port_groups {}
set port_lines {}
foreach {group clock budget} $budgets {
  set inputs [get_ports -quiet -filter "direction == input" ${group}_*]
  set outputs [get_ports -quiet -filter "direction == output" ${group}_*]
  if {![llength $inputs] || ![llength $outputs]} {
    lappend failures "no inputs or outputs named ${group}_*"
    continue
  }
  set cells [concat \
    [far_cells [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 1e30] endpoint] \
    [far_cells [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 \
      -unique_paths_to_endpoint -slack_max 1e30] startpoint]]
  set middles {}
  foreach cell [lsort -unique $cells] {
    if {[dict exists $registers $cell] && [lindex [dict get $registers $cell] 0] eq $clock} {
      set pin [lindex [dict get $registers $cell] 1]
      lappend middles [list [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}] $pin]
    }
  }
  if {![llength $middles]} {
    lappend failures "no $clock registers on the ${group}_* ports"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap pair $middles { lindex $pair 0 }]] / [llength $middles]}]
  set reference [lindex [lsort -real -index 0 [lmap pair $middles {
    list [expr {abs([lindex $pair 0] - $mean)}] [lindex $pair 1]
  }]] 0 1]
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
  set_input_delay -clock $clock -reference_pin $reference -max $budget $inputs
  set_input_delay -clock $clock -reference_pin $reference -min 0 $inputs
  set_output_delay -clock $clock -reference_pin $reference -max $budget $outputs
  set_output_delay -clock $clock -reference_pin $reference -min 0 $outputs
  dict set port_groups $group [list $inputs $outputs]
  lappend port_lines [list $group $clock $budget [llength $middles] $mean [get_full_name $reference]]
}

# SCAN PORTS
# Each scan port is timed again from the register at its end of the chain (the first flop for an input,
# the last for an output), with wou_top.sdc's budget for the mode. The ends are found on hold paths, since
# func leaves setup out on these ports. Left on the ideal clock, the top's own
# chain inputs missed hold by 330 ps in this check, against +124 ps on the controller ports beside them.
set scan_budget [expr {$mode eq "shift" ? 2000 : 200}]
set scan_ports 0
foreach port [get_ports -quiet {scan_in* scan_out*}] {
  set input [expr {[get_property $port direction] eq "input"}]
  if {$input} {
    set cells [far_cells [find_timing_paths -from $port -path_delay min -group_path_count 100 \
      -endpoint_path_count 1 -slack_max 1e30] endpoint]
  } else {
    set cells [far_cells [find_timing_paths -to $port -path_delay min -group_path_count 100 \
      -endpoint_path_count 100 -unique_paths_to_endpoint -slack_max 1e30] startpoint]
  }
  set ends [lmap cell $cells { expr {[dict exists $registers $cell] ? [dict get $registers $cell] : [continue]} }]
  if {[llength $ends] != 1} {
    lappend failures "scan port [get_full_name $port] reaches [llength $ends] registers, not one"
    continue
  }
  lassign [lindex $ends 0] clock pin
  foreach other {mclk nclk pclk} {
    if {$input} {
      unset_input_delay -clock $other $port
    } else {
      unset_output_delay -clock $other $port
    }
  }
  if {$input} {
    set_input_delay -clock $clock -reference_pin $pin -max $scan_budget $port
    set_input_delay -clock $clock -reference_pin $pin -min 0 $port
  } else {
    set_output_delay -clock $clock -reference_pin $pin -max $scan_budget $port
    set_output_delay -clock $clock -reference_pin $pin -min 0 $port
  }
  incr scan_ports
}
lappend lines "scan ports timed from the register at their end of the chain: $scan_ports"
lappend lines ""

# SETUP AND HOLD
lappend lines "SETUP AND HOLD"
lappend lines [format "%-14s %-6s %10s %12s %8s" group check WNS TNS failing]
set groups [concat [lmap clock [all_clocks] { get_name $clock }] asynchronous {{path delay}}]
foreach group $groups {
  foreach {check delay} {setup max hold min} {
    lassign [slacks [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 \
      -slack_max 1e30]] worst
    if {$worst eq ""} {
      lappend lines [format "%-14s %-6s %10s" $group $check none]
      continue
    }
    lassign [slacks [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]] least total failing
    lappend lines [format "%-14s %-6s %10.1f %12.1f %8d" $group $check $worst $total $failing]
    if {$worst < 0} {
      lappend failures [format "%s of %s: WNS %.1f ps, TNS %.1f ps, %d failing" $check $group $worst $total $failing]
    }
  }
}
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
lappend lines [format "%-14s %-6s %10.1f %12.1f" design setup $worst_setup [total_negative_slack -max]]
lappend lines [format "%-14s %-6s %10.1f %12.1f" design hold $worst_hold [total_negative_slack -min]]
lappend lines ""
if {abs($worst_setup) > 1e20 || abs($worst_hold) > 1e20} {
  lappend failures "no timed paths"
} elseif {($worst_setup < 0 || $worst_hold < 0) && ![llength [lsearch -all -regexp $failures {^(setup|hold) of}]]} {
  lappend failures [format "WNS %.1f ps setup, %.1f ps hold outside the listed groups" $worst_setup $worst_hold]
}

# CLOCK TREES
# Late arrival of the rising edge at each register clock pin, from the clock's port at the top. The bank
# macros are left out, as the limits are on registers.
set mclk_limits {600 100}
set nclk_limits {600 80}
dict for {cell entry} $registers {
  lassign $entry clock pin
  set scope [expr {[regexp {^(u_chan[0-9]+)/} $cell -> partition] ? $partition : "top"}]
  lappend arrivals($clock,$scope) [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
lappend lines "CLOCK TREES"
lappend lines [format "%-5s %-8s %9s %9s %9s %9s" clock scope registers earliest latest skew]
set counts {}
foreach clock {mclk nclk} {
  foreach scope [concat top $partitions] {
    if {![info exists arrivals($clock,$scope)]} {
      lappend lines [format "%-5s %-8s %9d" $clock $scope 0]
      if {$scope ne "top"} {
        lappend failures "no $clock registers in $scope"
      }
      continue
    }
    set pairs $arrivals($clock,$scope)
    lassign [spread $pairs] early late
    lappend lines [format "%-5s %-8s %9d %9.1f %9.1f %9.1f" $clock $scope [llength $pairs] $early $late \
      [expr {$late - $early}]]
    if {$scope ne "top"} {
      dict lappend counts $clock [llength $pairs]
    }
    if {$clock eq "nclk" && $scope ne "top"} {
      lassign $nclk_limits insertion skew
      if {$late > $insertion} {
        lappend failures [format "%s nclk insertion %.1f ps over %d ps" $scope $late $insertion]
      }
      if {$late - $early > $skew} {
        lappend failures [format "%s nclk skew %.1f ps over %d ps" $scope [expr {$late - $early}] $skew]
      }
    }
  }
  if {[dict exists $counts $clock] && [llength [lsort -unique [dict get $counts $clock]]] > 1} {
    lappend failures "the partitions have unequal counts of $clock registers: [join [dict get $counts $clock]]"
  }
}
if {![info exists arrivals(mclk,top)]} {
  lappend failures "no mclk registers at the top"
}
set mclk_pairs [concat {*}[lmap key [array names arrivals mclk,*] { set arrivals($key) }]]
if {[llength $mclk_pairs]} {
  lassign [spread $mclk_pairs] mclk_early mclk_late mclk_latest
  set mclk_skew [expr {$mclk_late - $mclk_early}]
  lappend lines [format "%-5s %-8s %9d %9.1f %9.1f %9.1f" mclk all [llength $mclk_pairs] $mclk_early $mclk_late \
    $mclk_skew]
  lappend lines "latest mclk register: $mclk_latest"
  lassign $mclk_limits insertion skew
  if {$mclk_late > $insertion} {
    lappend failures [format "mclk insertion %.1f ps over %d ps" $mclk_late $insertion]
  }
  if {$mclk_skew > $skew} {
    lappend failures [format "mclk skew %.1f ps over %d ps" $mclk_skew $skew]
  }
}
lappend lines ""

# REGIONAL CLOCK GATES
# The gating check of each gate: its enable register against the clock at the gate's own clock pin
lappend lines "REGIONAL CLOCK GATES"
lappend lines [format "%-16s %9s %9s  %s" gate setup hold "enable register"]
set gates [lsort -dictionary [lmap cell [get_cells -quiet u_rgate*] { get_full_name $cell }]]
if {$gates ne [lmap channel $channels { string cat u_rgate $channel .u_cell }]} {
  lappend failures "regional gates found: [join $gates], not u_rgate0.u_cell to u_rgate7.u_cell"
}
set gate_worst {}
foreach gate $gates {
  set inputs [get_pins -of_objects [get_cells $gate] -filter "direction == input"]
  set setup [find_timing_paths -to $inputs -path_delay max -group_path_count 1 -slack_max 1e30]
  set hold [find_timing_paths -to $inputs -path_delay min -group_path_count 1 -slack_max 1e30]
  if {![llength $setup] || ![llength $hold]} {
    lappend failures "no gating check at $gate"
    continue
  }
  set setup_slack [lindex [slacks $setup] 0]
  set hold_slack [lindex [slacks $hold] 0]
  lappend gate_worst $setup_slack $hold_slack
  lappend lines [format "%-16s %9.1f %9.1f  %s" $gate $setup_slack $hold_slack \
    [get_full_name [get_property [lindex $setup 0] startpoint]]]
  if {$setup_slack <= 0 || $hold_slack <= 0} {
    lappend failures [format "gating check of %s: setup %.1f ps, hold %.1f ps" $gate $setup_slack $hold_slack]
  }
}
lappend lines ""

# PORT SLACKS
lappend lines "PORT BUDGETS (from the mean clock arrival at the port registers)"
lappend lines [format "%-6s %-5s %6s %9s %7s %9s %9s %9s %9s  %s" ports clock budget registers mean \
  "in setup" "in hold" "out setup" "out hold" "reference register"]
set port_worst {}
foreach line $port_lines {
  lassign $line group clock budget count mean reference
  lassign [dict get $port_groups $group] inputs outputs
  set row [list \
    [lindex [slacks [find_timing_paths -from $inputs -path_delay max -group_path_count 1 -slack_max 1e30]] 0] \
    [lindex [slacks [find_timing_paths -from $inputs -path_delay min -group_path_count 1 -slack_max 1e30]] 0] \
    [lindex [slacks [find_timing_paths -to $outputs -path_delay max -group_path_count 1 -slack_max 1e30]] 0] \
    [lindex [slacks [find_timing_paths -to $outputs -path_delay min -group_path_count 1 -slack_max 1e30]] 0]]
  if {"" in $row} {
    lappend failures "no timed path at some ${group}_* ports"
    continue
  }
  lappend port_worst {*}$row
  lappend lines [format "%-6s %-5s %6d %9d %7.1f %9.1f %9.1f %9.1f %9.1f  %s" $group $clock $budget $count $mean \
    {*}$row $reference]
  if {[tcl::mathfunc::min {*}$row] < 0} {
    lappend failures [format "%s_* port budget: inputs %.1f/%.1f ps, outputs %.1f/%.1f ps (setup/hold)" $group {*}$row]
  }
}
lappend lines ""

# VERDICT
if {![llength $failures]} {
  set summary [format "%s %s, setup WNS %.1f ps, hold WNS %.1f ps, mclk insertion %.1f ps and skew %.1f ps,\
 gating slack %.1f ps, port slack %.1f ps" $corner $mode $worst_setup $worst_hold $mclk_late $mclk_skew \
    [tcl::mathfunc::min {*}$gate_worst] [tcl::mathfunc::min {*}$port_worst]]
}
finish
