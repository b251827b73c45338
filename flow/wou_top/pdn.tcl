source $::env(WOU_TOP_DIR)/outline.tcl

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 repeat every 10 um so that bumps on a 50 um array, VSS half a pitch off, land on straps
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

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

# BANK MACROS
# Supply pins are M4 bars across the macro: M5 straps over it join them to the mesh
define_pdn_grid -name bank -macro -cells fakeram_256x128 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# BUMPS
# Feed points for sign-off: each bump is a 16 um pad on its rail's M9 strap
set part [[ord::get_db] findMaster wou_chan]
set d [outline::derive [ord::dbu_to_microns [$part getWidth]] [ord::dbu_to_microns [$part getHeight]] \
  $::env(STREET_UM)]
set inset [dict get $d inset]

# VDD straps on M9 are centred 2 um from the core edge and every 10 um, VSS 5 um further
set strap_x [expr {$inset + 2.0}]
set first [expr {$strap_x + 10.0 * ceil((25.0 - $strap_x) / 10.0)}]
set sources {}
foreach {net shift} {VDD 0.0 VSS 25.0} {
  set points {}
  for {set x [expr {$first + $shift}]} {$x < [dict get $d die_w] - $inset - 8} {set x [expr {$x + 50}]} {
    for {set y [expr {$first + $shift}]} {$y < [dict get $d die_h] - $inset - 8} {set y [expr {$y + 50}]} {
      set inside [expr {$x > $inset + 8 && $y > $inset + 8 && \
        ($y < [dict get $d arm_h] - $inset - 8 || $x < [dict get $d die_w] / 2 - $inset - 8)}]
      if {!$inside} continue
      foreach step {-8 -4 0 4 8} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
      }
    }
  }
  dict set sources $net $points
}
set handle [open $::env(POWER_SOURCES) w]
puts $handle "\[power\]"
dict for {net points} $sources {
  puts $handle "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $handle
