# Synthesis keeps only wou_sync and wou_rstsync as modules, so a flop inside a module is a synchronizer stage
proc chan_is_synchronizer {inst} {
  string match */* [$inst getName]
}

# Scan twin of a plain flop; none for flops with an asynchronous reset
proc chan_scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge size vt]} {
    return SDF${edge}x${size}_ASAP7_75t_$vt
  }
  return ""
}

proc chan_is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}
