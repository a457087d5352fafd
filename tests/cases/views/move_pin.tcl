# re_a_data[0] moved from the west edge to the middle of the east edge, for the pin check to reject
read_db $::env(VIEW_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
place_pin -pin_name {re_a_data[0]} -layer M4 -location [list [expr {double([$die xMax]) / $dbu}] \
    [expr {double([$die yMax]) / $dbu / 2}]] -force_to_die_boundary
write_db $::env(VIEW_MOVED)
