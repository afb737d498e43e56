# Pin order on the south edge

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] pin_order.tcl]
set pins [dict get [pin_order $::env(PIN_ORDER_FILE) south] south]

# Centre the pins on the edge, two vertical tracks apart
set layer [$tech findLayer $::env(PIN_LAYER)]
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridX]
set step 2
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set first [expr {$centre - [llength $pins] * $step * [$layer getPitch] / 2}]
set index 0
while {[lindex $tracks $index] < $first} {
  incr index
}
foreach pin $pins {
  set x [expr {double([lindex $tracks $index]) / $dbu}]
  place_pin -pin_name $pin -layer [$layer getName] -location [list $x 0] -force_to_die_boundary
  incr index $step
}
utl::info FLW 903 "Placed [llength $pins] pins on the south edge."
