# Masters without signal pins (taps, fillers, decaps), which the netlist leaves out
proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}
