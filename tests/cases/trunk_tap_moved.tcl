# The tap buffer in front of u_chan5's regional gate, moved two partition pitches west along the street
set block [ord::get_db_block]
set gate_net [[[$block findInst u_chan5] findITerm mclk] getNet]
foreach iterm [$gate_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} {
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set tap [$pin getInst]
      }
    }
  }
}
lassign [$tap getLocation] x y
$tap setPlacementStatus PLACED
$tap setLocation [expr {$x - 2 * 106704}] $y
