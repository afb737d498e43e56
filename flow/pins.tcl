# Pin order on the south edge

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Read the order, one port or bus a line
set order {}
set file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend order $line
}
close $file

# Group the signal ports by bus name, bits LSB first
set bits [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
    dict lappend bits $bus [list $index $name]
  } else {
    dict lappend bits $name [list 0 $name]
  }
}
set pins {}
foreach bus $order {
  if {![dict exists $bits $bus]} {
    utl::error FLW 901 "Pin order names $bus, which the netlist lacks."
  }
  foreach bit [lsort -integer -index 0 [dict get $bits $bus]] {
    lappend pins [lindex $bit 1]
  }
  dict unset bits $bus
}
if {[dict size $bits] > 0} {
  utl::error FLW 902 "Pin order leaves out [dict keys $bits]."
}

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
