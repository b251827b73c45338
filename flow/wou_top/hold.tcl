# FABRIC INPUT HOLD
# The hold margin of 60 ps answers the sign-off command's reading of the controller acknowledgments into
# the partitions, 63 ps below the flow's. On the fabric inputs it cost setup: each input counts from its
# partition's nclk pin with a minimum delay of 0, the partition's hold arc is 46 ps at FF, and on N3 two
# BUFx2 (66 ps at SS) stood ahead of the port buffer of axi0_bready, whose chain alone took 184 ps. So
# the fabric inputs' wires are held through the general hold repair and get their own afterwards, with
# FABRIC_HOLD_MARGIN.
# The minimum input delay of 0 counts from the partition's nclk pin, 101 ps before its registers' mean
# at FF, so a channel 4 to 7 input needs about 65 ps more at FF. On R4 repair gave it six RVT buffers,
# 260 ps at SS, and the inputs missed setup by up to 22 ps. Their own repair uses FABRIC_HOLD_BUFFER
# alone, a delay cell that is 1.75 times slower at SS than at FF, where the buffers were 3 times slower.
namespace eval hold {
  variable held {}

  # Port nets of the fabric inputs, and the wire from each port buffer to its partition where no chain
  # holds it already
  proc hold_fabric_inputs {} {
    variable held
    set held {}
    foreach port [get_ports -filter "direction == input" axi*] {
      foreach net [get_nets -quiet -of_objects $port] {
        lappend held $net
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set buffer [get_cells -of_objects $load]
          foreach output [get_pins -quiet -of_objects $buffer -filter "direction == output"] {
            set wire [get_nets -quiet -of_objects $output]
            if {$wire ne "" && ![[[ord::get_db_block] findNet [get_full_name $wire]] isDoNotTouch]} {
              lappend held $wire
            }
          }
        }
      }
    }
    set_dont_touch $held
    puts "hold: [llength $held] fabric input wires held through the general hold repair"
  }

  proc repair_fabric_inputs {} {
    variable held
    unset_dont_touch $held
    set_dont_use [get_lib_cells {*/BUF* */HB*}]
    unset_dont_use [get_lib_cells */$::env(FABRIC_HOLD_BUFFER)]
    repair_timing -hold -hold_margin $::env(FABRIC_HOLD_MARGIN)
    unset_dont_use [get_lib_cells {*/BUF* */HB*}]
    set_dont_use $::env(DONT_USE_CELLS)
  }
}
