proc fail {message} {
  puts "FAIL scan_shift: $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

foreach name {NETLIST CHAINS OUT SIMULATOR CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set models [expr {[info exists ::env(MODELS)] ? $::env(MODELS) : ""}]
set bench [file join [file dirname [file normalize [info script]]] scan_shift.sv]
file mkdir $::env(OUT)

# CHAIN LIST
# One line per flop: chain, position, clock, instance
set lengths [dict create]
set listed [dict create]
set line_number 0
foreach line [split [read_file $::env(CHAINS)] \n] {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\d+)\t(\d+)\t(\S+)\t(\S+)$} $line -> chain position clock instance]} {
    fail "$::env(CHAINS) line $line_number not understood: $line"
  }
  set expected [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
  if {$position != $expected} {
    fail "$::env(CHAINS) line $line_number: chain $chain position $position, expected $expected"
  }
  dict set lengths $chain [expr {$expected + 1}]
  dict set listed [string map {\\ {}} $instance] $chain
}
set chains [dict size $lengths]
if {$chains == 0} {
  fail "no chains in $::env(CHAINS)"
}

# The chain numbers are scan port bits. A level whose lower bits pass through blocks lists its own chains
# only, from its first bit up.
set first [tcl::mathfunc::min {*}[dict keys $lengths]]
for {set chain $first} {$chain < $first + $chains} {incr chain} {
  if {![dict exists $lengths $chain]} {
    fail "chain $chain missing from $::env(CHAINS)"
  }
}

# NETLIST
# The kit's models are RVT only. L and SL cells have the same function, so a copy of the netlist
# takes the RVT names.
set text ""
foreach path $::env(NETLIST) {
  append text [read_file $path] \n
}
regsub -all {(_ASAP7_75t_)(SL|L)\M} $text {\1R} text
set netlist [file join $::env(OUT) netlist.v]
set handle [open $netlist w]
puts -nonewline $handle $text
close $handle

set modules [regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $text]
set modules [lmap {match name} $modules { set name }]
if {[llength $modules] == 0} {
  fail "no module in $::env(NETLIST)"
}
if {[info exists ::env(DESIGN)] && $::env(DESIGN) ne ""} {
  set design $::env(DESIGN)
} else {
  set roots {}
  foreach name $modules {
    if {![regexp -line "^\\s*$name\\s+\\S+\\s*\\(" $text]} {
      lappend roots $name
    }
  }
  if {[llength $roots] != 1} {
    fail "cannot tell the design among the modules [join $roots {, }]; set DESIGN"
  }
  set design [lindex $roots 0]
}
if {![regexp -indices -line "^\\s*module\\s+$design\\M" $text start]} {
  fail "module $design not found in $::env(NETLIST)"
}
set end [string first endmodule $text [lindex $start 1]]
set body [string range $text [lindex $start 1] $end]

# Every scan flop of the netlist must be on a listed chain, and every listed flop a scan flop
set scan_flops 0
foreach {match master instance} [regexp -all -inline -line {^\s*(SDF[A-Za-z0-9_]+)\s+(\S+)\s*\(} $text] {
  incr scan_flops
  set name [string map {\\ {}} $instance]
  if {![dict exists $listed $name]} {
    fail "scan flop $name ($master) is on no chain"
  }
  dict unset listed $name
}
if {[dict size $listed] != 0} {
  fail "[dict size $listed] listed flops are not scan flops in the netlist, first [lindex [dict keys $listed] 0]"
}
puts "$design: $scan_flops scan flops on $chains chains"

# PORTS
# Clocks get the shift clock, resets are held inactive and every other input is held low
set width 0
set connections {}
foreach {match direction range names} [regexp -all -inline {(?:^|;)\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\d+:\d+\]\s*)?([^;]*)} $body] {
  foreach name [split $names ,] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    if {$name eq "scan_in" || $name eq "scan_out"} {
      if {![regexp {\[(\d+):0\]} $range -> top_bit]} {
        fail "$name of $design is not a bus from bit 0"
      }
      set width [expr {$top_bit + 1}]
      if {$first == 0} {
        lappend connections ".$name ($name\[$top_bit:0\])"
      } elseif {$name eq "scan_in"} {
        lappend connections ".scan_in (\{scan_in\[[expr {$chains - 1}]:0\], $first'b0\})"
      } else {
        lappend connections ".scan_out (\{scan_out\[[expr {$chains - 1}]:0\], other_scan_out\})"
      }
    } elseif {$direction ne "input"} {
      continue
    } elseif {[string match *clk $name]} {
      lappend connections ".$name (clock)"
    } elseif {[string match *rst_n $name] || $name eq "scan_en" || $name eq "test_mode"} {
      lappend connections ".$name (1'b1)"
    } else {
      lappend connections ".$name ('0)"
    }
  }
}
if {$width != $first + $chains} {
  fail "$design has $width scan ports and the list chains $first to [expr {$first + $chains - 1}]"
}
if {$chains > 128} {
  fail "$chains chains, the bench takes at most 128"
}
set wrapper [file join $::env(OUT) scan_shift_design.sv]
set handle [open $wrapper w]
puts $handle "module scan_shift_design (input logic clock, input logic \[127:0\] scan_in, output wire \[127:0\] scan_out);"
if {$first > 0} {
  puts $handle "  wire \[[expr {$first - 1}]:0\] other_scan_out;"
}
puts $handle "  $design u_design ("
puts $handle "    [join $connections ",\n    "]"
puts $handle "  );"
puts $handle "endmodule"
close $handle

# SHELLS
# Every module of the SHELLS files keeps its ports alone. These are blocks that no listed chain passes
# through, whose own logic would only run unreset.
set shells {}
if {[info exists ::env(SHELLS)] && $::env(SHELLS) ne ""} {
  set text ""
  foreach path $::env(SHELLS) {
    set source [read_file $path]
    set at 0
    while {[regexp -indices -start $at {\mmodule\s+[A-Za-z_][A-Za-z0-9_$]*\s*\([^;]*\);} $source header]} {
      set end [string first endmodule $source [lindex $header 1]]
      if {$end < 0} {
        fail "a module of $path has no endmodule"
      }
      append text [string range $source {*}$header] \n
      foreach declaration [regexp -all -inline -line {^\s*(?:input|output|inout)\M[^;]*;} \
          [string range $source [lindex $header 1] $end]] {
        append text $declaration \n
      }
      append text endmodule \n
      set at [expr {$end + [string length endmodule]}]
    }
  }
  if {$text eq ""} {
    fail "no module in $::env(SHELLS)"
  }
  set shells [file join $::env(OUT) shells.v]
  set handle [open $shells w]
  puts -nonewline $handle $text
  close $handle
}

# SIMULATION
set longest 0
set shortest 1e9
set plusargs [list +chains=$chains]
dict for {chain length} $lengths {
  lappend plusargs +length[expr {$chain - $first}]=$length
  set longest [expr {max($longest, $length)}]
  set shortest [expr {min($shortest, $length)}]
}
lappend plusargs +spacing=[expr {$longest - $shortest + 1}]
set log [file join $::env(OUT) simulation.log]
set status [catch {
  exec {*}$::env(SIMULATOR) {*}$::env(CELLS) {*}$models {*}$shells $netlist $wrapper $bench {*}$plusargs >& $log
} message]
if {$status} {
  if {[file exists $log]} {
    puts [exec tail -n 5 $log]
  }
  if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
    fail "the simulator timed out"
  }
  fail "the simulator failed: [lindex [split $message \n] 0]"
}

# VERDICT
set reported [dict create]
set done 0
set misses 0
foreach line [split [read_file $log] \n] {
  if {[string match "SHIFT ERROR*" $line]} {
    fail "bench: [string range $line 12 end]"
  }
  if {[regexp {^SHIFT DONE (\d+) cycles$} $line -> cycles]} {
    set done 1
    continue
  }
  if {![string match "CHAIN *" $line]} {
    continue
  }
  if {![regexp {^CHAIN (\d+) length (\d+) observed (-?\d+) polarity ([01xz]) mismatches (\d+) unknown (\d+) first_bad (-?\d+)$} \
        $line -> chain length observed polarity mismatches unknowns first_bad]} {
    fail "unparsed line from the bench: $line"
  }
  incr chain $first
  if {![dict exists $lengths $chain] || [dict exists $reported $chain] || $length != [dict get $lengths $chain]} {
    fail "bench line does not match the chain list: $line"
  }
  dict set reported $chain 1
  set wanted [expr {$length % 2}]
  set problems {}
  if {$observed != $length} {
    lappend problems [expr {$observed < 0 ? "no walking one seen" : "observed length $observed"}]
  }
  if {$polarity ne $wanted} {
    lappend problems "polarity $polarity after the flush, expected $wanted"
  }
  if {$mismatches != 0} {
    lappend problems "$mismatches bits wrong ($unknowns unknown), first before edge $first_bad"
  }
  if {[llength $problems] == 0} {
    puts "PASS scan_shift: chain $chain, $length flops, scan_out [expr {$wanted ? "inverted" : "true"}]"
  } else {
    puts "FAIL scan_shift: chain $chain, $length flops listed: [join $problems {, }]"
    incr misses
  }
}
if {!$done} {
  fail "the bench did not finish, see $log"
}
if {[dict size $reported] != $chains} {
  fail "[dict size $reported] of $chains chains reported"
}
if {$misses} {
  fail "$misses of $chains chains wrong"
}
puts "PASS scan_shift: $chains chains, $scan_flops flops, $cycles shift cycles"
