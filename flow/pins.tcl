# Pin order on the south edge

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] pin_order.tcl]
set pins [dict get [pin_order $::env(PIN_ORDER_FILE) south] south]

# Spread the pins evenly over the edge, short of a margin at each corner, at least two tracks apart.
# The top reaches the north row's banks on M7 over the south row, the only layer it has there, so
# packed pins would crowd its M7 tracks over the bank below.
set layer [$tech findLayer $::env(PIN_LAYER)]
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridX]
set die [$block getDieArea]
set span [expr {[$die dx] - 2 * $::env(PIN_EDGE_MARGIN) * $dbu}]
set step [expr {max(2, int($span / ([llength $pins] * [$layer getPitch])))}]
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
