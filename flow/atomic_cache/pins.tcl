# Top pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

source [file join [file dirname [info script]] .. pin_order.tcl]
set pins [pin_order $::env(PIN_ORDER_FILE) {south west}]

# Spread a row of pins evenly over a span of one layer's tracks, at a whole number of tracks apart
proc place_row {pins layer_name low high edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}]
  set pitch [expr {double([$layer getPitch]) / $dbu}]
  set step [expr {int(($high - $low) / ([llength $pins] * $pitch))}]
  if {$step < 2} {
    utl::error FLW 975 "[llength $pins] pins do not fit two $layer_name tracks apart between $low and $high um."
  }
  set first [expr {($low + $high) / 2 - ([llength $pins] - 1) * $step * $pitch / 2}]
  set index 0
  while {[lindex $tracks $index] < $first * $dbu} {
    incr index
  }
  set placed {}
  foreach pin $pins {
    set position [expr {double([lindex $tracks $index]) / $dbu}]
    set location [expr {$edge eq "south" ? [list $position 0] : [list 0 $position]}]
    place_pin -pin_name $pin -layer $layer_name -location $location -force_to_die_boundary
    lappend placed $position
    incr index $step
  }
  utl::info FLW 976 [format "Placed %d pins on the %s edge from %.3f to %.3f um, %d %s tracks apart." \
    [llength $pins] $edge [lindex $placed 0] [lindex $placed end] $step $layer_name]
}

# Side margin from the die width and the four bank columns
set bank_master [[ord::get_db] findMaster cache_bank]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set side_margin [expr {([$die dx] / double($dbu) - 4 * $bank_width - 3 * $::env(BANK_CHANNEL)) / 2}]

# Wide buses along the south edge, from the east end of the control unit to the last column's east edge
set south_low [expr {$side_margin + $::env(CONTROL_WIDTH)}]
set south_high [expr {[$die dx] / double($dbu) - $side_margin}]
place_row [dict get $pins south] $::env(SOUTH_PIN_LAYER) $south_low $south_high south

# Control, clock and test pins on the west edge, beside the strip
set west_low [expr {[$die yMin] / double($dbu) + 2.0}]
set west_high [expr {$::env(STRIP_HEIGHT) - 2.0}]
place_row [dict get $pins west] $::env(WEST_PIN_LAYER) $west_low $west_high west
