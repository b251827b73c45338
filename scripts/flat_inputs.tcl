# LIBRARIES AND LAYOUT
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# NETLIST AND PARASITICS
# Cells without a Liberty view (taps, fillers, decaps) are left out of the netlist, as the flow's final one does
estimate_parasitics -global_routing -spef_file $::env(OUT_DIR)/wou_top.spef
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT_DIR)/wou_top.v
