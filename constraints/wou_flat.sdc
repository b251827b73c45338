# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "wou_flat.sdc: unknown mode $mode"
}

# CROSSINGS INSIDE THE PARTITIONS
# This file follows wou_top.sdc where the partitions are timed flat from their netlists. At the top they are
# timed by their views, which carry the partitions' own exceptions, so those are given again here in flat
# names. wou_top.sdc bounds nclk to mclk only. The partitions also cross from mclk to nclk, and wou_chan.sdc
# bounds that crossing to 1.0 ns without latency (the shift period in shift), with no hold check.
set crossing_bound [expr {$mode eq "shift" ? 10000 : 1000}]
set_max_delay -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks nclk] $crossing_bound
set_false_path -hold -from [get_clocks mclk] -to [get_clocks nclk]

# SYNCHRONIZER STAGES INSIDE THE PARTITIONS
# As in wou_chan.sdc: each stage of a wou_sync or wou_rstsync hands on to the next within 265 ps
set stage0 {}
set stage1 {}
set stage2 {}
foreach cell [all_registers -cells] {
  if {[regexp {^u_chan[0-9]+/.*[./]stage(?:\\?\[([0-2])\\?\]|([01])\\?\$)} [get_full_name $cell] -> array_index flat_index]} {
    lappend stage$array_index$flat_index $cell
  }
}
if {[llength $stage1]} {
  set_max_delay 265 -from $stage0 -to $stage1
}
if {[llength $stage2]} {
  set_max_delay 265 -from $stage1 -to $stage2
}

# RESETS INSIDE THE PARTITIONS
# In shift the partitions' reset synchronizers pass the raw resets to the logic, and wou_chan.sdc bounds
# those paths by the shift period. Paths that enter a partition by its reset pins take that bound in place
# of the top's 1.0 ns; the top's own reset paths keep it.
if {$mode eq "shift"} {
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {mrst_n nrst_n}] \
    -through [get_pins {u_chan*/mrst_n u_chan*/nrst_n}]
}
