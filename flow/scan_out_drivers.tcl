# Scan-out drivers beside their ports

# The stitch leaves each driver at its chain's last flop, and it is kept whole for the
# chain's polarity, so no repair would buffer the wire it drives or resize it for the
# port's load. Beside the port, the long wire moves to the flop's output, which repair
# does buffer, and a stronger driver takes the port's load.
set drivers $::env(SCAN_OUT_DRIVERS)
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [expr {2 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match scan_out_driver_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set box [$bterm getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
      $inst setLocation $x $y
      $inst setDoNotTouch 0
      set master [expr {[string match INV* [[$inst getMaster] getName]] ? [lindex $drivers 0] : [lindex $drivers 1]}]
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setDoNotTouch 1
      incr moved
    }
  }
}
detailed_placement
utl::info FLW 1052 "Moved $moved scan-out drivers beside their ports."
