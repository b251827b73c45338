# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry the whole current from the bumps and nothing else, so they are as wide as the layers
# allow (2 um) at the least spacing for that width. At 1.6 um every 10 um the top dropped 3.1% from the
# bumps; an estimate on the placed top gave about half of that with these straps and feeds.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 5.4 um, 0.216 um wide: on the routed top the worst drop (2.87%) sat among the fabric
# port buffers at the notch edge, and an estimate with the sign-off command's instance powers put most of
# it in the M5 straps and the rails between them (4.5% there, 2.1% with these straps)
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default cuts between M6 and M7 break V6 spacing, and those between M8 and M9 break the GDS wires
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their supply pins are M5 straps, met by the top's M6
define_pdn_grid -name partition -macro -cells wou_chan -voltage_domains CORE -halo 1.0
add_pdn_connect -grid partition -layers {M5 M6}

# Over the partitions M6 straps come every 5.4 um, in a grid of their own that replaces the top's
# there. The sign-off command draws each partition's 25.8 mW at one point, its centre. With the top's
# straps every 10.8 um it read 2.47% at that point, against 0.16% in the channels beside the partition,
# and an estimate with these read 1.74%.
set core_y [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set partition_y [ord::dbu_to_microns [[[[ord::get_db_block] findInst u_chan0] getBBox] yMin]]
set partition_offset [expr {fmod(1.5 + $core_y - ($partition_y - 1.0) + 5.4 * 10, 5.4)}]
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $partition_offset
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# BANK MACROS
# Supply pins are M4 bars across the macro: M5 straps over it join them to the mesh
define_pdn_grid -name bank -macro -cells fakeram_256x128 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
