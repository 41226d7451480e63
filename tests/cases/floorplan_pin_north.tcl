# Deliberate test bug for the floorplan check (scripts/check_floorplan.tcl): wgt_tvalid placed on the north edge instead of the south
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

set x [expr {double([$die xMin] + [$die dx] / 4) / $dbu}]
set y [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name wgt_tvalid -layer M5 -location [list $x $y] -force_to_die_boundary
puts "wgt_tvalid moved to ($x, $y)"

write_db $::env(FAULT_OUT)
