source $::env(WOU_TOP_DIR)/clocks.tcl

# ENABLE REGISTERS
# Each regional gate's enable register stands in the street next to its gate. The register moves with the
# cells between it and the gate, just above the gate, and detailed placement gives them rows.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach partition [clocks::partitions] {
  set gate [clocks::gate_of $partition]
  set cells [clocks::enable_path $gate]
  if {![llength $cells]} {
    error "enables: no register drives the enable of [$gate getName]"
  }
  set x [[$gate getBBox] xMin]
  set y [expr {[[$gate getBBox] yMin] + $row_height}]
  foreach inst $cells {
    if {[$inst isFixed]} continue
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    incr moved
  }
}
puts "enables: $moved cells moved next to [llength [clocks::partitions]] regional gates"
