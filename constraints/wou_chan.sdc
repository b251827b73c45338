# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "wou_chan.sdc: unknown mode $mode"
}

# CLOCKS
# mclk comes from the top's regional gate for this channel, nclk from the top's nclk tree
if {$mode eq "shift"} {
  set mclk_period 10000.0
  set nclk_period 10000.0
} else {
  set mclk_period 1111.0
  set nclk_period 1000.0
}
create_clock -name mclk -period $mclk_period [get_ports mclk]
create_clock -name nclk -period $nclk_period [get_ports nclk]
set_clock_uncertainty -setup 35 [get_clocks mclk]
set_clock_uncertainty -setup 30 [get_clocks nclk]
set_clock_uncertainty -hold 10 [get_clocks {mclk nclk}]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
if {$mode eq "shift"} {
  # Shift mode: every flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the reset synchronizers pass the raw resets to the logic
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional mode: no scan shift
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the reset synchronizers drive the logic
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT GROUPS
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set ddr_inputs [get_ports -filter "direction == input" ddr_*]
set ddr_outputs [get_ports -filter "direction == output" ddr_*]
set top_inputs [get_ports -filter "direction == input" {ord_* bank_line* bank_wack bank_wnack bank_rdata_valid bank_rdata_rel gate_sleep}]
set top_outputs [get_ports -filter "direction == output" {ord_* bank_r* gate_busy gate_sleep_ack}]
set park_data [get_ports bank_wdata]
set park_control [get_ports {bank_wvalid bank_wline bank_wbeat}]
set read_data [get_ports bank_rdata]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. The top's wires are repeated M6 runs with
# an LVT BUFx12f every 80 um, which take 37 ps per stage at SS (0.5 ps/um with the late derate).
source /opt/signoff/sdc.tcl
set wire_ps_per_um 0.5
set mclk_outside [at_mean_arrival mclk]
set nclk_outside [at_mean_arrival nclk]

# AXI slave: 450 ps outside the top, plus the top's wire and what the top's own timing of these ports
# costs. On the routed top the longest fabric wires, to partitions 0 and 1, ran about 460 um and took up
# to 280 ps with repair's buffers. The top's repeater chains are planned at 190 ps, taken here with 10 ps
# of margin. An input also loses 31 ps at the top, where its delay launches on the late clock at the
# partition's nclk pin and the register captures on the early one. An output is timed at the top from
# that pin, so its budget also carries the partition's mean register arrival of 166 ps, less the 31 ps
# of common clock path that the top gives back.
set top_fabric_wire 200
set axi_input_budget [expr {450 + $top_fabric_wire + 31}]
set axi_output_budget [expr {450 + $top_fabric_wire + 166 - 31}]

# Controller port: 440 ps outside the top, plus about 80 um from the south edge to the ddr_ pins
set ddr_budget [expr {440 + 80 * $wire_ps_per_um}]

# ord_, gate_ and the bank_ handshakes are registered at both ends: each level takes half of the period
# left after uncertainty. The top's side needs about 330 ps (400 um of wire, setup and 100 ps of skew).
set mclk_split [expr {($mclk_period - 35) / 2}]
set nclk_split [expr {($nclk_period - 30) / 2}]

# Two ord_ outputs are not registered first at the top. The barrier table reads the zero event's valid
# at the pins in its release check and in both lookups: on the routed top that path took 290 ps of wire
# from partition 7 and 500 ps of table and lookup logic. The grant decision reads the hold-queue free,
# so that a freed header's credit is granted again in the free's cycle at the pin. Each of them keeps
# 150 ps from the partition's mean arrival, for its register at the pin and the pin's buffer, and the
# top the rest.
set pin_register_budget [expr {$mclk_period - 35 - 150}]

# Park beats go straight to the macro pins: from partition 7 to its pair at the inner corner 485 um of
# wire (243 ps), five hold buffers at the macro inputs (110 ps), the macro setup of 50 ps with its 10%
# derate (55 ps) and 100 ps of skew to the macro clock.
set park_data_budget [expr {485 * $wire_ps_per_um + 110 + 55 + 100}]
# Valid, line and beat also decide the bank controller's slot in their own cycle and select its address
# mux. On the routed top that took the rest of the period from partitions 6 and 7, so these registers,
# like the zero event's, sit at their pins with 150 ps from the mean arrival.
set park_control_budget $pin_register_budget

# Read data comes straight from the macro outputs: clock to output of 218 ps with its 10% derate
# (240 ps), the same wire and skew
set read_data_budget [expr {240 + 485 * $wire_ps_per_um + 100}]

# Resets come from the fabric port stage's nclk flops at the top: clock to output (60 ps), up to 600 um
# of repeated top wire and the 31 ps that an input loses at the top, as for the AXI inputs
set reset_budget [expr {60 + 600 * $wire_ps_per_um + 31}]

# Scan ports reach the west edge of the die through the top without repeaters
set mclk_scan [expr {0.4 * $mclk_period}]
set nclk_scan [expr {0.4 * $nclk_period}]

# Shift mode has no port budgets: every port gets the scan ports' 4 ns at the 10 ns shift clock
if {$mode eq "shift"} {
  set axi_input_budget $nclk_scan
  set axi_output_budget $nclk_scan
  set ddr_budget $mclk_scan
  set mclk_split $mclk_scan
  set pin_register_budget $mclk_scan
  set nclk_split $nclk_scan
  set park_data_budget $mclk_scan
  set park_control_budget $mclk_scan
  set read_data_budget $mclk_scan
  set reset_budget $nclk_scan
}

set_input_delay {*}$nclk_outside -max $axi_input_budget $axi_inputs
set_input_delay {*}$nclk_outside -min 0 $axi_inputs
set_output_delay {*}$nclk_outside -max $axi_output_budget $axi_outputs
set_output_delay {*}$nclk_outside -min 0 $axi_outputs

set_input_delay {*}$mclk_outside -max $ddr_budget $ddr_inputs
set_input_delay {*}$mclk_outside -min 0 $ddr_inputs
set_output_delay {*}$mclk_outside -max $ddr_budget $ddr_outputs
set_output_delay {*}$mclk_outside -min 0 $ddr_outputs

set_input_delay {*}$mclk_outside -max $mclk_split $top_inputs
set_input_delay {*}$mclk_outside -min 0 $top_inputs
set_output_delay {*}$mclk_outside -max $mclk_split $top_outputs
set_output_delay {*}$mclk_outside -min 0 $top_outputs
set_output_delay {*}$mclk_outside -max $pin_register_budget [get_ports {ord_zero_valid ord_hq_free}]
set_output_delay {*}$nclk_outside -max $nclk_split [get_ports gate_wake]
set_output_delay {*}$nclk_outside -min 0 [get_ports gate_wake]

set_output_delay {*}$mclk_outside -max $park_data_budget $park_data
set_output_delay {*}$mclk_outside -min 0 $park_data
set_output_delay {*}$mclk_outside -max $park_control_budget $park_control
set_output_delay {*}$mclk_outside -min 0 $park_control
set_input_delay {*}$mclk_outside -max $read_data_budget $read_data
set_input_delay {*}$mclk_outside -min 0 $read_data

set_input_delay {*}$nclk_outside -max $reset_budget [get_ports {mrst_n nrst_n}]
set_input_delay {*}$nclk_outside -min 0 [get_ports {mrst_n nrst_n}]

# A chain holds the flops of one clock, so each scan port is timed against both clocks and the crossing bound covers the other
set_input_delay {*}$mclk_outside -add_delay -max $mclk_scan [get_ports scan_in*]
set_input_delay {*}$mclk_outside -add_delay -min 0 [get_ports scan_in*]
set_input_delay {*}$nclk_outside -add_delay -max $nclk_scan [get_ports scan_in*]
set_input_delay {*}$nclk_outside -add_delay -min 0 [get_ports scan_in*]
set_output_delay {*}$mclk_outside -add_delay -max $mclk_scan [get_ports scan_out*]
set_output_delay {*}$mclk_outside -add_delay -min 0 [get_ports scan_out*]
set_output_delay {*}$nclk_outside -add_delay -max $nclk_scan [get_ports scan_out*]
set_output_delay {*}$nclk_outside -add_delay -min 0 [get_ports scan_out*]

# CROSSINGS
# Shift mode moves no data between the clocks, since every chain stays in one, so its bound is the shift period
set crossing_bound [expr {$mode eq "shift" ? $mclk_period : 1000}]

# nclk to mclk (AW and W write pointers, B read pointer, reset handshake): 1.0 ns into each first stage
# and for the FIFO words read behind the pointers, so that a Gray pointer's bits arrive within one
# source period of each other
set_max_delay -ignore_clock_latency -from [get_clocks nclk] -to [get_clocks mclk] $crossing_bound
# nclk to mclk: asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks nclk] -to [get_clocks mclk]

# mclk to nclk (AW and W read pointers, B write pointer and word, reset handshake): 1.0 ns, as above
set_max_delay -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks nclk] $crossing_bound
# mclk to nclk: asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks mclk] -to [get_clocks nclk]

# SYNCHRONIZER STAGES
# The stages of each wou_sync are stage[i][bit] in its kept module, those of each wou_rstsync stage0 and
# stage1 in its own
proc chan_sync_stage {index} {
  set pattern [format {[./]stage(\\?\[%d\\?\]|%d\$)} $index $index]
  set cells {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}

# Each stage hands on to the next within 265 ps (clock to output, wire and setup), which leaves the
# specification's resolution time of 811 ps on mclk and 705 ps on nclk in each later stage
set_max_delay 265 -from [chan_sync_stage 0] -to [chan_sync_stage 1]
# Second to third stage: as above
set_max_delay 265 -from [chan_sync_stage 1] -to [chan_sync_stage 2]

# RESETS
# mrst_n and nrst_n come from the port stage's nclk flops, and the stage and this partition act on the
# same nclk edge, so recovery and removal at the nclk reset synchronizers are ordinary nclk checks.
# mrst_n also clears the mclk reset synchronizer, which the nclk to mclk bound above covers.
