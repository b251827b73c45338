# FABRIC CHAIN WIRES
# On R4 each stage of the channel 0 to 3 chains took 74 to 102 ps at SS on 30 to 37 fF. The extracted
# wires had about 3 kOhm each, a third of it in 40 to 80 vias where the routes changed layer, and up to
# a quarter of their length on M4, whose resistance per micron is 1.5 times that of M6. Every chain wire
# keeps to M6 and M7. Wider wires are no help here: the router writes a wide rule on these layers as a
# taper of the least width, because the cuts under it would have to be as wide as the metal.
set block [ord::get_db_block]

set chain_nets {}
for {set c 0} {$c < 4} {incr c} {
  set partition [$block findInst u_chan$c]
  foreach iterm [$partition getITerms] {
    if {![string match axi_* [[$iterm getMTerm] getName]] || [set net [$iterm getNet]] eq "NULL"} continue
    # From the partition pin along the repeaters to the port buffer
    set nets {}
    set from $iterm
    while {1} {
      lappend nets $net
      set next ""
      foreach other [$net getITerms] {
        if {[$other getInst] ne [$from getInst]} {
          set next $other
        }
      }
      if {$next eq "" || [llength [$net getITerms]] != 2} break
      set buffer [$next getInst]
      if {![string match fabric_rep* [$buffer getName]]} break
      set onward ""
      foreach pin [$buffer getITerms] {
        if {[$pin getSigType] eq "SIGNAL" && $pin ne $next && [$pin getNet] ne "NULL"} {
          set onward $pin
        }
      }
      set from $onward
      set net [$onward getNet]
    }
    if {[llength $nets] < 2} continue
    lappend chain_nets {*}$nets
  }
}
if {![llength $chain_nets]} {
  error "fabric_routes: no repeater chain on the fabric wires of channels 0 to 3"
}

set_net_routing -layers M6-M7 [get_nets [lmap net $chain_nets { $net getName }]]
puts "fabric_routes: [llength $chain_nets] chain wires on M6 and M7"
