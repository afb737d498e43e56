# Macro placement checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]

# Least gap between two macros: both keep-outs, or MACRO_MIN_GAP where channels set it
if {[info exists ::env(MACRO_MIN_GAP)]} {
  set min_gap $::env(MACRO_MIN_GAP)
} else {
  set min_gap [expr {2 * $::env(MACRO_ROWS_HALO_X)}]
}
set gap [expr {round($min_gap * $dbu)}]
set site_grid [expr {![info exists ::env(MACRO_SITE_GRID)] || $::env(MACRO_SITE_GRID)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Stop on a macro that is loose, outside the core, off the site grid or too close to another
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {$site_grid && (([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0)} {
    lappend faults "$name is off the site grid"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} {
      continue
    }
    set near [$other getBBox]
    set gap_x [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
    set gap_y [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
    if {max($gap_x, $gap_y) < $gap} {
      lappend faults [format "%s and %s are %.3f um apart" $name [$other getName] [expr {double(max($gap_x, $gap_y)) / $dbu}]]
    }
  }
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "Macro fault: $fault"
  }
  utl::error FLW 925 "[llength $faults] illegal macro placements."
}
utl::info FLW 926 "[llength $macros] macros are fixed inside the core, at least $min_gap um apart."
