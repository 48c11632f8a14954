# Placed tile with peak_strobe moved to the east edge, written to OUT

read_db build/htf_tile/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set east [expr {double([[$block getDieArea] xMax]) / $dbu}]
set pin [[$block findBTerm peak_strobe] getBBox]
set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
place_pin -pin_name peak_strobe -layer Metal3 -location [list $east $y] -pin_size {0.8 0.2} -force_to_die_boundary
write_db $::env(OUT)/placed.odb
