# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2, M3 straps for the lower layers and M5 straps, which are the block's supply pins.
# The top feeds these pins from its M6 straps, so M5 runs across the whole core at a 5.4 um pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.126 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.264 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
