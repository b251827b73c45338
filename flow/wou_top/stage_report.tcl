# DESIGN AT BOTH CORNERS
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
source $::env(PNR_PROCS)
read_db $::env(DB)
# The project's constraints, as sign-off reads them; the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(WOU_TOP_DIR)/fastroute.tcl
set_propagated_clock [all_clocks]
switch $::env(PARASITICS) {
  placement {
    set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    source $::env(WOU_TOP_DIR)/cuts.tcl
    extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
  spef {
    read_spef $::env(SPEF)
  }
  default {
    error "stage_report: PARASITICS is placement, global_routing, extraction or spef"
  }
}
set report $::env(REPORT)
set handle [open $report w]

# TIMING
# Setup at the slow corner, hold at both, by path group
puts $handle [format "%-12s %-6s %-5s %10s %12s %8s" group check corner "WNS (ps)" "TNS (ps)" failing]
foreach group {mclk nclk pclk asynchronous {path delay}} {
  foreach {check delay corner} {setup max slow hold min slow hold min fast} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
      set slack [get_property $path slack]
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} continue
    puts $handle [format "%-12s %-6s %-5s %10.1f %12.1f %8d" $group $check $corner $worst $total $failing]
  }
}
puts $handle ""

# CLOCKS AND CELLS
foreach corner {slow fast} {
  puts $handle "Clock latency and skew at the $corner corner"
  with_output_to_variable text [list report_clock_latency -corner $corner -digits 1]
  puts $handle $text
  with_output_to_variable text [list report_clock_skew -setup -corner $corner -digits 1]
  puts $handle $text
}
with_output_to_variable text {report_design_area}
puts $handle $text
puts $handle "instances: [llength [[ord::get_db_block] getInsts]]"
close $handle

# WORST PATHS
set handle [open [file rootname $report]_paths.txt w]
foreach group {mclk nclk pclk} {
  foreach {delay corner} {max slow min slow min fast} {
    with_output_to_variable text [list report_checks -path_group $group -path_delay $delay -corner $corner \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    puts $handle "$group $delay $corner\n$text"
  }
}
close $handle

# SCAN
# Last, since measuring the scan control trees lifts their case analysis for a while
set chains [file join [file dirname $::env(DB)] scan_chains.txt]
if {[file exists $chains]} {
  source $::env(WOU_TOP_DIR)/scan_report.tcl
  set estimate [dict get {placement {estimate_parasitics -placement} global_routing {estimate_parasitics -global_routing} \
    extraction {} spef {}} $::env(PARASITICS)]
  set handle [open [file rootname $report]_scan.txt w]
  scan_report $handle $chains $estimate
  close $handle
}
