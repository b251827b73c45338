# FABRIC INPUT HOLD
# The hold margin of 60 ps answers the sign-off command's reading of the controller acknowledgments into
# the partitions, 63 ps below the flow's. On the fabric inputs it cost setup: each input counts from its
# partition's nclk pin with a minimum delay of 0, the partition's hold arc is 46 ps at FF, and on N3 two
# BUFx2 (66 ps at SS) stood ahead of the port buffer of axi0_bready, whose chain alone took 184 ps. So
# the fabric inputs' wires are held through the general hold repair and get their own afterwards, with
# FABRIC_HOLD_MARGIN.
# The minimum input delay of 0 counts from the partition's nclk pin, 101 ps before its registers' mean
# at FF, so a channel 4 to 7 input needs about 65 ps more at FF. On R4 repair gave it six RVT buffers,
# 260 ps at SS, and the inputs missed setup by up to 22 ps. Their own repair takes the delay cells of
# FABRIC_HOLD_BUFFERS alone, which give more delay at FF for each picosecond at SS than small buffers.
namespace eval hold {
  variable held {}

  # Every wire from a fabric input port through its buffers to the partition pin, where no chain holds
  # it already. On R4 only the port's net and the next were held, so the general repair on the global
  # routes put its BUFx2 after the delay cells of the clock tree stage.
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
