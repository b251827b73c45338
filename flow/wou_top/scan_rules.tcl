# Scan twin of a plain flop; none for the reset synchronizers, whose flops have an asynchronous reset
proc top_scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge size vt]} {
    return SDF${edge}x${size}_ASAP7_75t_$vt
  }
  return ""
}

proc top_is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# Synthesis flattens the top, so a synchronizer stage is known by its name
proc top_is_synchronizer {inst} {
  string match *_sync.stage* [$inst getName]
}
