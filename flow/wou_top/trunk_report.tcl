source $::env(WOU_TOP_DIR)/clocks.tcl

# DESIGN AT ONE CORNER
# One corner a session: with several loaded, clock arrivals mix them
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
source $::env(PNR_PROCS)
read_db $::env(DB)
if {$::env(CASE) ne ""} {
  source $::env(CASE)
}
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
    error "trunk_report: PARASITICS is placement, global_routing, extraction or spef"
  }
}

set block [ord::get_db_block]
set limit $::env(TRUNK_SPREAD_PS)
set failures {}
set lines {}
lappend lines [format "Trunk at the %s corner, %s parasitics; late arrivals of the rising edge (ps)" \
  $::env(CORNER) $::env(PARASITICS)] ""
lappend lines [format "%-10s %10s %10s %10s" partition "mclk port" "gate CLK" "nclk port"]

# PARTITION PORTS AND GATES
set partitions [clocks::partitions]
if {[llength $partitions] != $::env(PARTITIONS)} {
  lappend failures "[llength $partitions] partitions, not $::env(PARTITIONS)"
}
set mclk_ports {}
set nclk_ports {}
foreach partition $partitions {
  set name [$partition getName]
  set mclk [clocks::arrival [get_pins $name/mclk] mclk]
  set nclk [clocks::arrival [get_pins $name/nclk] nclk]
  set gate ""
  set net [[$partition findITerm mclk] getNet]
  if {$net ne "NULL" && [set driver [clocks::driver $net]] ne ""} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set gate [clocks::arrival [get_pins [[$driver getInst] getName]/[[$iterm getMTerm] getName]] mclk]
      }
    }
  }
  if {$mclk eq ""} {
    lappend failures "no mclk arrives at $name/mclk"
  } else {
    lappend mclk_ports $mclk
  }
  if {$nclk eq ""} {
    lappend failures "no nclk arrives at $name/nclk"
  } else {
    lappend nclk_ports $nclk
  }
  lappend lines [format "%-10s %10s %10s %10s" $name $mclk $gate $nclk]
}
lappend lines ""

proc spread {values} {
  if {![llength $values]} {
    return 0.0
  }
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}
proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}
set mclk_spread [spread $mclk_ports]
lappend lines [format "mclk port spread %.1f ps (limit %s ps), mean %.1f ps" $mclk_spread $limit [mean $mclk_ports]]
lappend lines [format "nclk port spread %.1f ps, mean %.1f ps" [spread $nclk_ports] [mean $nclk_ports]]
if {$mclk_spread > $limit} {
  lappend failures [format "mclk port spread %.1f ps over %s ps" $mclk_spread $limit]
}

# TOP REGISTERS AND MACROS
set registers {}
set macros {}
foreach pin [all_registers -clock mclk -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {[$net isDoNotTouch]} continue
  set time [get_property $pin arrival_max_rise]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $time
  } else {
    lappend registers $time
  }
}
foreach {what values} [list "top registers" $registers "bank macros" $macros] {
  if {![llength $values]} {
    lappend lines "$what: none"
    continue
  }
  lappend lines [format "%s: %d, late arrival %.1f to %.1f ps, mean %.1f ps" $what [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
}
set inside [expr {$::env(CORNER) eq "fast" ? $::env(CHAN_CLOCK_INSERTION_FAST_PS) : $::env(CHAN_CLOCK_INSERTION_PS)}]
set flops [expr {[mean $mclk_ports] + $inside}]
lappend lines [format "partition flops: port mean and %s ps inside, about %.1f ps" $inside $flops]
if {[llength $registers]} {
  lappend lines [format "top registers' mean against the partition flops: %+.1f ps" [expr {[mean $registers] - $flops}]]
  set early [expr {min([tcl::mathfunc::min {*}$registers], [tcl::mathfunc::min {*}$mclk_ports] + $inside)}]
  set late [expr {max([tcl::mathfunc::max {*}$registers], [tcl::mathfunc::max {*}$mclk_ports] + $inside)}]
  lappend lines [format "flat mclk skew without the partition's own: %.1f ps, insertion at most %.1f ps" \
    [expr {$late - $early}] $late]
}
lappend lines ""

# VERDICT
if {[llength $failures]} {
  foreach failure $failures {
    lappend lines "FAIL trunk: $failure"
  }
} else {
  lappend lines "PASS trunk"
}
set handle [open $::env(REPORT) w]
puts $handle [join $lines "\n"]
close $handle
if {[llength $failures]} {
  exit 1
}
