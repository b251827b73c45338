# DESIGN
# One corner per session, parasitics from the stage: placement, global route or extraction
foreach path $::env(CHAN_LIBS) {
  read_liberty $path
}
read_db $::env(CHAN_DB)
set ::clock_tree_built 1
read_sdc $::env(CHAN_SDC)
source $::env(CHAN_SETRC)
switch $::env(CHAN_PARASITICS) {
  placement { estimate_parasitics -placement }
  global { estimate_parasitics -global_routing }
  default { read_spef $::env(CHAN_PARASITICS) }
}
set_propagated_clock [all_clocks]

# SLACK
set out [open $::env(CHAN_REPORT) w]
puts $out "corner $::env(CHAN_CORNER) mode $::env(SIGNOFF_MODE)"
foreach clock {mclk nclk} {
  set setup [get_property [lindex [find_timing_paths -path_group $clock -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_group $clock -path_delay min -sort_by_slack] 0] slack]
  puts $out [format "%-5s setup %8.1f ps  hold %8.1f ps" $clock $setup $hold]
}
puts $out [format "setup TNS %.1f ps" [total_negative_slack -max]]
puts $out [format "hold TNS %.1f ps" [total_negative_slack -min]]
close $out
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3
report_clock_skew
report_clock_latency
