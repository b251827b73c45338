# FABRIC INPUT HOLD
# The hold margin of 60 ps answers the sign-off command's reading of the controller acknowledgments into
# the partitions, 63 ps below the flow's. On the fabric inputs it cost setup, so the fabric inputs' wires
# are held through the general hold repair and get their own afterwards, with FABRIC_HOLD_MARGIN and the
# delay cells of FABRIC_HOLD_BUFFERS alone, which give more delay at FF for each picosecond at SS than small
# buffers. Each input now ends in a register of its port stage a few um inside the edge. Holding every net
# up to those registers as well kept the general repair off them, but it then spent 17,915 hold cells
# elsewhere, found no room in the rows, and left 2,214 stage endpoints at -16 ps of hold at FF, so only the
# port's own chain of buffers is held.
namespace eval hold {
  variable held {}

  # Every wire from a fabric input port through its buffers, up to the first cell with more than one load
  # or output
  proc hold_fabric_inputs {} {
    variable held
    set held {}
    set block [ord::get_db_block]
    foreach port [get_ports -filter "direction == input" axi*] {
      set net [[$block findBTerm [get_full_name $port]] getNet]
      while {$net ne "NULL" && ![$net isDoNotTouch]} {
        lappend held [get_nets [$net getName]]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} break
        set cell [[lindex $loads 0] getInst]
        if {![[$cell getMaster] isCore] || [llength [set outputs [lmap iterm [$cell getITerms] {
          expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]]] != 1} break
        set net [[lindex $outputs 0] getNet]
      }
    }
    set_dont_touch $held
    puts "hold: [llength $held] fabric input wires held through the general hold repair"
  }

  proc repair_fabric_inputs {} {
    variable held
    unset_dont_touch $held
    set_dont_use [get_lib_cells {*/BUF* */HB*}]
    unset_dont_use [get_lib_cells [lmap cell $::env(FABRIC_HOLD_BUFFERS) { string cat */ $cell }]]
    repair_timing -hold -hold_margin $::env(FABRIC_HOLD_MARGIN)
    unset_dont_use [get_lib_cells {*/BUF* */HB*}]
    set_dont_use $::env(DONT_USE_CELLS)
  }
}
