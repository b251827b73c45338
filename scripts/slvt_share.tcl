proc fail {message} {
  puts "FAIL slvt_share: $message"
  exit 1
}

if {$argc < 2 || ![string is double -strict [lindex $argv 0]]} {
  fail "usage: slvt_share.tcl MAX_PCT NETLIST_OR_DEF..."
}
set max_pct [lindex $argv 0]
set inputs [lrange $argv 1 end]

# Statements of a file without comments, split at semicolons
proc statements {path} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all -line {//.*$} $text "" text
  return [lmap statement [split $text ";"] { string trim $statement }]
}

# Tap, filler and decap cells carry no logic and are left out of the count
proc cell_kind {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return ""
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    return physical
  }
  return $flavour
}

# READ
# members(module) counts the instances of each master in a module or a DEF
set defined {}
foreach path $inputs {
  set statements [statements $path]

  # DEF: the COMPONENTS section, which must hold as many components as its header says. A
  # section's END line has no semicolon, so it starts the statement after it.
  if {[lsearch -regexp $statements {(^|\n)\s*DESIGN\s+\S+$}] >= 0} {
    set design_name ""
    set expected -1
    set found 0
    set inside 0
    set closed 0
    foreach statement $statements {
      regsub -all -line {^\s*#.*$} $statement "" statement
      set statement [string trim $statement]
      if {!$inside} {
        regexp -line {^DESIGN\s+(\S+)$} $statement -> design_name
        if {[regexp -line {^COMPONENTS\s+(\d+)$} $statement -> expected]} {
          set inside 1
          set members($design_name) {}
        }
        continue
      }
      if {[regexp {^END\s+COMPONENTS\M} $statement]} {
        set closed 1
        break
      }
      if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> instance master]} {
        fail "$path: component not understood: [string range $statement 0 80]"
      }
      dict incr members($design_name) $master
      incr found
    }
    if {!$closed || $found != $expected} {
      fail "$path: COMPONENTS section missing or cut short ($found of $expected components)"
    }
    lappend defined $design_name
    continue
  }

  # Verilog: instances inside modules
  set module ""
  foreach statement $statements {
    if {[regexp {^endmodule\M\s*(.*)$} $statement -> rest]} {
      set module ""
      set statement $rest
    }
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+([A-Za-z_][A-Za-z0-9_$]*)} $statement -> module]} {
      lappend defined $module
      set members($module) {}
      continue
    }
    if {$module eq ""} {
      fail "$path: text outside a module: [string range $statement 0 80]"
    }
    if {[regexp {^(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam)\M} $statement]} {
      continue
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement -> master instance]} {
      fail "$path: statement not understood in $module: [string range $statement 0 80]"
    }
    dict incr members($module) $master
  }
}
if {[llength $defined] == 0} {
  fail "no module or design in $inputs"
}

# FLATTEN
# Cells of a module with every level below it; masters that are neither cells nor modules
# (macros, partitions without a netlist) are kept apart as blocks
proc flat_counts {module} {
  global members flat
  if {[info exists flat($module)]} {
    return $flat($module)
  }
  set counts [dict create R 0 L 0 SL 0 physical 0]
  dict for {master number} $members($module) {
    set kind [cell_kind $master]
    if {$kind ne ""} {
      dict incr counts $kind $number
    } elseif {[info exists members($master)]} {
      dict for {key value} [flat_counts $master] {
        dict incr counts $key [expr {$number * $value}]
      }
    } else {
      dict incr counts "block $master" $number
    }
  }
  set flat($module) $counts
  return $counts
}

# The design is the one module that no other instantiates
set roots {}
foreach module $defined {
  set used 0
  foreach other $defined {
    if {[dict exists $members($other) $module]} {
      set used 1
    }
  }
  if {!$used} {
    lappend roots $module
  }
}
if {[llength $roots] != 1} {
  fail "cannot tell the design among [join $roots {, }]"
}
set design [lindex $roots 0]
set counts [flat_counts $design]

# SHARE
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
  fail "no standard cells in $design"
}
set pct [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "%s: %d standard cells, SLVT %d, LVT %d, RVT %d, and %d tap, filler and decap cells not counted" \
  $design $cells [dict get $counts SL] [dict get $counts L] [dict get $counts R] [dict get $counts physical]]
dict for {key number} $counts {
  if {[string match "block *" $key]} {
    puts "$design: $number instances of [lindex $key 1] not counted"
  }
}
puts [format "FIGURE slvt_pct %.2f" $pct]
if {$pct > $max_pct} {
  fail [format "SLVT is %.2f%% of cells, above %s%%" $pct $max_pct]
}
puts [format "PASS slvt_share: %.2f%% SLVT, at most %s%%" $pct $max_pct]
