# Bank placement checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set banks [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "cache_bank" ? $inst : [continue]}
}]
set master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]
set channel $::env(BANK_CHANNEL)
set side_margin [expr {([$die dx] / double($dbu) - 4 * $bank_width - 3 * $channel) / 2}]

# Stop on a bank that is loose, turned, outside the core, more than a track from its slot, or too close to another
set faults {}
foreach inst $banks {
  set name [$inst getName]
  set box [$inst getBBox]
  regexp {(\d+)} $name -> index
  set x [expr {$side_margin + ($index % 4) * ($bank_width + $channel)}]
  set y [expr {$::env(STRIP_HEIGHT) + ($index / 4) * ($bank_height + $channel)}]
  set dx [expr {abs([$box xMin] / double($dbu) - $x)}]
  set dy [expr {abs([$box yMin] / double($dbu) - $y)}]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend faults "$name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {$dx > 0.1 || $dy > 0.3} {
    lappend faults [format "%s lies %.3f um and %.3f um from its slot at %.2f %.2f" $name $dx $dy $x $y]
  }
  foreach other $banks {
    if {[string compare [$other getName] $name] <= 0} {
      continue
    }
    set near [$other getBBox]
    set gap_x [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax]) / double($dbu)}]
    set gap_y [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax]) / double($dbu)}]
    if {max($gap_x, $gap_y) < $channel - 0.2} {
      lappend faults [format "%s and %s are %.2f um apart" $name [$other getName] [expr {max($gap_x, $gap_y)}]]
    }
  }
}
if {[llength $banks] != 8} {
  lappend faults "[llength $banks] banks instead of 8"
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "Bank fault: $fault"
  }
  utl::error FLW 1011 "[llength $faults] bank placement faults."
}
utl::info FLW 1010 "8 banks are fixed in their slots, R0, at least [expr {$channel - 0.2}] um apart."
