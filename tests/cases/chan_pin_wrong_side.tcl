# ddr_wvalid moved to the middle of the north edge, where the layout check must refuse it
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {0.012 + 0.048 * round(([$die xCenter] / double($dbu) - 0.012) / 0.048)}]
place_pin -pin_name ddr_wvalid -layer M5 -location [list $middle [expr {double([$die yMax]) / $dbu}]] -force_to_die_boundary
