# GRID CHECK
# Every cell's supply pins must be on VDD or VSS, and each net's shapes must join its M5 pins
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr loose
    }
  }
}
if {$loose > 0} {
  error "grid check: $loose supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(RESULTS_DIR)/2_4_floorplan_pdn.def
