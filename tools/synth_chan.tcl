lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

set_thread_count 6

# LIBRARIES
# The first Vt gives the flops, as in the flow's ASAP7_USE_VT list
set vt_list {L R SL}
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt $vt_list {
  set tag [expr {$vt eq "L" ? "LVT" : $vt eq "R" ? "RVT" : "SLVT"}]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${tag}_SS_*.lib*]
  }
}
read_liberty {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Platform bars, flops of the other Vts, and DFFHQx4, which has no scan twin; scan flops come in by the swap after the floorplan
set other_vt_flops {}
foreach vt [lrange $vt_list 1 end] {
  foreach kind {DFF* DHL* DLL*} {
    lappend other_vt_flops ${kind}_ASAP7_75t_$vt
  }
}
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* {*}$other_vt_flops]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# DESIGN
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# The ingress FIFOs are flop arrays by design (written on nclk, read on mclk) and exceed the default limit
set_memory_limit 8192
set_keep_hierarchy -ports wou_sync wou_rstsync
read_slang -top wou_chan {*}$sources
link_design wou_chan

# The kit's clock gate inside wou_icg stays as instantiated, also where its enable is constant
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' clock edge, not from the clock source
set_clock_latency 0 [all_clocks]

synthesize -stages $out_dir/stages
report_results
report_estimate -path_count 4

# NETLIST AND RECORDS
write_netlist $out_dir/wou_chan.v
write_register_record -flat $out_dir/registers.tsv
report_cell_usage -flat

# COUNTS
# Logic cells leave out buffers and ties; flops are counted by the clock that captures them
set hold_depth unknown
foreach source $sources {
  if {[file tail $source] eq "wou_pkg.sv"} {
    set file [open $source]
    regexp {HOLD_DEPTH\s*=\s*(\d+)} [read $file] -> hold_depth
    close $file
  }
}
set cells [llength [get_cells -hierarchical *]]
set buffers [llength [get_cells -hierarchical -filter is_buffer *]]
set ties [llength [get_cells -hierarchical -filter {ref_name =~ TIE*} *]]
set slvt [llength [get_cells -hierarchical -filter {ref_name =~ *_SL} *]]
set counts [open $out_dir/counts.txt w]
puts $counts "hold_depth $hold_depth"
puts $counts "cells $cells"
puts $counts "logic_cells [expr {$cells - $buffers - $ties}]"
puts $counts [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
foreach clock {mclk nclk} {
  puts $counts "flops_$clock [llength [all_registers -clock $clock -cells]]"
}
close $counts
