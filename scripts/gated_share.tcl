proc fail {message} {
  puts "GATED_SHARE FAIL: $message"
  exit 1
}

foreach name {TOP_NETLIST CHAN_NETLIST LIBERTY MIN_SHARE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# LIBRARIES AND NETLISTS
foreach path $::env(LIBERTY) {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  read_liberty $path
}
foreach path [list $::env(CHAN_NETLIST) $::env(TOP_NETLIST)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  read_verilog $path
}
if {[catch {link_design wou_top} message]} {
  fail "link: $message"
}

# CLOCKS
create_clock -name mclk -period 1111 [get_ports mclk]
create_clock -name nclk -period 1000 [get_ports nclk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# COUNT
set gated 0
set ungated 0
foreach register [all_registers -clock mclk -edge_triggered] {
  if {[string match "u_chan*" [get_full_name $register]]} {
    incr gated
  } else {
    incr ungated
  }
}
set nclk_flops [llength [all_registers -clock nclk -edge_triggered]]
set pclk_flops [llength [all_registers -clock pclk -edge_triggered]]
set total [expr {$gated + $ungated}]
if {$gated == 0 || $ungated == 0} {
  fail "no gated or no ungated mclk flops found ($gated, $ungated)"
}
set share [expr {double($gated) / $total}]
puts [format "mclk flops %d, behind a regional gate %d, ungated %d" $total $gated $ungated]
puts [format "nclk flops %d, pclk flops %d" $nclk_flops $pclk_flops]
puts [format "FIGURE gated_flop_share_pct %.2f" [expr {100.0 * $share}]]
if {$share < $::env(MIN_SHARE)} {
  fail [format "share %.4f is below %.2f" $share $::env(MIN_SHARE)]
}
puts "GATED_SHARE PASS"
