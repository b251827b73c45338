# Chains from the stitch's list, and the scan_en and test_mode trees with the slew at their loads.
# Both controls are constant in each mode, which leaves their nets without parasitics or slews, so the
# case analysis is lifted while the trees are measured. It is set again as in func, where the flow runs.
# With parasitics from routes or extraction, estimate is empty.
proc scan_report {handle chains_file estimate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # CHAINS
  set handle_in [open $chains_file]
  set members {}
  foreach line [split [read $handle_in] \n] {
    if {[regexp {^(\d+)\t\d+\t(\S+)\t(\S+)$} $line -> chain clock name]} {
      dict lappend members $chain [$block findInst $name]
      dict set clocks $chain $clock
    }
  }
  close $handle_in
  puts $handle [format "%-6s %-6s %6s %10s %12s" chain clock flops "wire (um)" "longest hop"]
  dict for {chain insts} $members {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set places [list [list [$box xCenter] [$box yCenter]]]
    foreach inst $insts {
      set box [$inst getBBox]
      lappend places [list [$box xCenter] [$box yCenter]]
    }
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    lappend places [list [$box xCenter] [$box yCenter]]
    set wire 0
    set longest 0
    for {set index 1} {$index < [llength $places]} {incr index} {
      lassign [lindex $places [expr {$index - 1}]] x0 y0
      lassign [lindex $places $index] x1 y1
      set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      incr wire $hop
      set longest [expr {max($longest, $hop)}]
    }
    puts $handle [format "%-6s %-6s %6d %10.0f %12.1f" $chain [dict get $clocks $chain] [llength $insts] \
      [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}]]
  }
  puts $handle ""

  # TREES
  set ports {scan_en test_mode}
  foreach port $ports {
    unset_case_analysis [get_ports $port]
  }
  eval $estimate
  puts $handle [format "%-10s %8s %10s %6s %16s  %s" tree buffers repeaters loads "worst slew (ps)" pin]
  foreach port $ports {
    set nets [list [get_nets -of_objects [get_ports $port]]]
    set buffers 0
    set repeaters 0
    set loads 0
    set worst 0.0
    set worst_pin ""
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[string match ${port}_tree_* $name]} {
          incr buffers
        } elseif {[string match ${port}_repeater_* $name]} {
          incr repeaters
        } else {
          incr loads
          continue
        }
        lappend nets [get_nets -of_objects [get_pins $name/Y]]
      }
    }
    puts $handle [format "%-10s %8d %10d %6d %16.1f  %s" $port $buffers $repeaters $loads $worst $worst_pin]
  }
  foreach port $ports {
    set_case_analysis 0 [get_ports $port]
  }
  eval $estimate
}
