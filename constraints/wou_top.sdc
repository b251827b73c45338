# MODE
# func by default; sign-off names the mode in SIGNOFF_MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "wou_top.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "func"} {
  set period [dict create mclk 1111 nclk 1000 pclk 10000]
} else {
  set period [dict create mclk 10000 nclk 10000 pclk 10000]
}
dict for {clock value} $period {
  create_clock -name $clock -period $value [get_ports $clock]
}

set_clock_uncertainty -setup 35 [get_clocks mclk]
set_clock_uncertainty -setup 30 [get_clocks nclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks {mclk nclk pclk}]

# CASE ANALYSIS
# Test controls are static in each mode: off in func, shifting in shift
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank macros have a typical view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# FABRIC PORTS (nclk)
set axi_inputs [get_ports -filter "direction == input" axi*]
set axi_outputs [get_ports -filter "direction == output" axi*]

# CONTROLLER PORTS (mclk)
set ddr_inputs [get_ports -filter "direction == input" ddr*]
set ddr_outputs [get_ports -filter "direction == output" ddr*]

# APB PORTS (pclk)
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]

# SCAN PORTS
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Every fabric port ends in a register of its channel's port stage, a few um inside the edge, so the
# fabric budgets count from the mean nclk arrival at the top's own registers like the others
set nclk_mean [at_mean_arrival nclk]
set_input_delay {*}$nclk_mean -max 450 $axi_inputs
set_input_delay {*}$nclk_mean -min 0 $axi_inputs
set_output_delay {*}$nclk_mean -max 450 $axi_outputs
set_output_delay {*}$nclk_mean -min 0 $axi_outputs

set mclk_mean [at_mean_arrival mclk]
set_input_delay {*}$mclk_mean -max 440 $ddr_inputs
set_input_delay {*}$mclk_mean -min 0 $ddr_inputs
set_output_delay {*}$mclk_mean -max 440 $ddr_outputs
set_output_delay {*}$mclk_mean -min 0 $ddr_outputs

set pclk_mean [at_mean_arrival pclk]
set_input_delay {*}$pclk_mean -max 5000 $apb_inputs
set_input_delay {*}$pclk_mean -min 0 $apb_inputs
set_output_delay {*}$pclk_mean -max 5000 $apb_outputs
set_output_delay {*}$pclk_mean -min 0 $apb_outputs

# SCAN
# Each port takes the clock of the chain that it serves, so that no chain is timed across the clocks: the
# partition's scan stitch gives its mclk flops chains 0 to 4 and its nclk flops chains 5 to 7, and the
# top's own stitch gives its mclk flops bits 64 to 70, its pclk flops bit 71 and the port stages' nclk
# flops bits 72 to 79 (scan_chains.txt of each flow). In shift the budget is 2 ns of the 10 ns roots. In
# func the chains carry nothing, and a small budget keeps the pins timed. Shift once timed every port
# against all three roots, and a partition's nclk chain then got a pclk launch at its scan input, a hold
# check across two asynchronous clocks that failed by 114 ps at FF.
# A partition's nclk chain counts from its nclk pin, behind which the routed partition's registers have a
# mean late arrival of 157 ps at SS and 101 ps at FF: an input gets the slow figure on top of its budget,
# and an output's hold window opens later by the fast one.
set partition_nclk_mean 157
set partition_nclk_mean_fast 101
proc partition_nclk {c} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    return [list -clock nclk -reference_pin [get_pins u_chan$c/nclk]]
  }
  return [list -clock nclk]
}
set scan_budget [expr {$mode eq "shift" ? 2000 : 200}]
foreach port [concat $scan_inputs $scan_outputs] {
  regexp {\[(\d+)\]} [get_name $port] -> bit
  set direction [get_property $port direction]
  if {$bit == 71} {
    set_${direction}_delay {*}$pclk_mean -max $scan_budget $port
    set_${direction}_delay {*}$pclk_mean -min 0 $port
  } elseif {$bit >= 72} {
    set_${direction}_delay {*}$nclk_mean -max $scan_budget $port
    set_${direction}_delay {*}$nclk_mean -min 0 $port
  } elseif {$bit >= 64 || $bit % 8 < 5} {
    set_${direction}_delay {*}$mclk_mean -max $scan_budget $port
    set_${direction}_delay {*}$mclk_mean -min 0 $port
  } elseif {$direction eq "input"} {
    set_input_delay {*}[partition_nclk [expr {$bit / 8}]] -max [expr {$scan_budget + $partition_nclk_mean}] $port
    set_input_delay {*}[partition_nclk [expr {$bit / 8}]] -min 0 $port
  } else {
    set_output_delay {*}[partition_nclk [expr {$bit / 8}]] -max $scan_budget $port
    set_output_delay {*}[partition_nclk [expr {$bit / 8}]] -min [expr {-$partition_nclk_mean_fast}] $port
  }
}

# With scan_en at 0 a scan input reaches only the unselected input of its chain's first flop, and no one
# samples a scan output outside shift (interface note, port table). A far partition's chain ends 800 um
# from the west edge, more than one nclk cycle of wire, so setup is left out on these ports in func;
# their hold checks stay, and shift times them against the 10 ns roots.
if {$mode eq "func"} {
  set_false_path -setup -from $scan_inputs
  set_false_path -setup -to $scan_outputs
}

# RESETS
# Each reset is asynchronous to every clock and enters only through its own synchronizer;
# the bound keeps the wire from the pin short, and hold has no meaning for it. In shift the
# synchronizers pass the pins to the logic, so the bound is the shift period.
set reset_bound [expr {$mode eq "shift" ? 10000 : 1000}]
foreach {reset clock} {mrst_n mclk nrst_n nclk prst_n pclk} {
  set_input_delay -clock $clock 0 [get_ports $reset]
  set_max_delay $reset_bound -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# CROSSINGS
# mclk, nclk and pclk are asynchronous. Every crossing lands on a synchronizer or on data that a
# synchronized signal qualifies, so each is bounded to the faster period of its pair, without latency,
# and has no hold check.
set crossings {
  pclk mclk
  mclk pclk
  nclk mclk
  mclk nclk
}
foreach {from to} $crossings {
  set bound [expr {min([dict get $period $from], [dict get $period $to])}]
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# SYNCHRONIZERS
# Each stage of a synchronizer hands on to the next within 265 ps (clock to output, wire and setup), so the
# bound is 265 ps plus the clock's setup uncertainty. That leaves the specification's resolution time in
# each later stage: 811 ps on mclk, 705 ps on nclk and 9,435 ps on pclk. The stages are stage[i] of each
# wou_sync and stage0 and stage1 of each wou_rstsync, the port stages' nclk reset synchronizers among
# them. The partitions bound their own, and the flat check gives those again in flat names.
set stage_bound [dict create mclk 300 nclk 295 pclk 565]
dict for {clock bound} $stage_bound {
  set stages [dict create 0 {} 1 {} 2 {}]
  foreach register [all_registers -clock $clock -cells] {
    set name [get_full_name $register]
    if {[string match u_chan* $name]} {
      continue
    }
    if {[regexp {[./]stage(?:\\?\[([0-2])\\?\]|([01])\\?\$)} $name -> array_index flat_index]} {
      dict lappend stages "$array_index$flat_index" $register
    }
  }
  foreach {from to} {0 1 1 2} {
    if {[llength [dict get $stages $to]]} {
      set_max_delay $bound -from [dict get $stages $from] -to [dict get $stages $to]
    }
  }
}
