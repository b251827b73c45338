lassign $argv netlist sdc design chan_lib

foreach name {LIB_FILES DONT_USE_CELLS} {
  if {![info exists ::env($name)]} {
    error "synth_top: $name is not set"
  }
}

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# LIBRARIES
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_FILES)
if {$chan_lib ne ""} {
  read_liberty $chan_lib
}

# SOURCES
# The file list is the design description's; the partition's own units are read but not built
set handle [open $design]
set text [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list]} {
  error "synth_top: no file list in $design"
}
set files [regexp -all -inline {[^\s",]+} $list]
set root [file dirname [file dirname [file normalize $design]]]
set files [lmap file $files { file join $root $file }]

# Logic is optimised across the units but each cell keeps its unit's name, which the floorplan's regions
# go by; registers keep their names for the equivalence and rtl checks. The synchronizers keep their
# borders: merged across the eight fabric stages, their test-mode terms became nets over the whole top.
# Named in a call of their own they would take every module's borders with them.
set_keep_hierarchy -all -across wou_sync wou_rstsync
set_register_policy keep
set_keep_registers

read_rtl -top wou_top -blackbox wou_chan {*}$files
link_design wou_top

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize
report_results
write_netlist -flat -paths $netlist
