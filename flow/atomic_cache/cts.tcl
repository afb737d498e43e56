# Top clock tree settings

# Load the shared clock wire settings
source [file join [file dirname [info script]] .. clock_tree.tcl]

# Release the strip's fences, which have served placement
# Clock and repair buffers join no fence, so legalization would push every one that lands inside
# a fence out to its edge.
set block [ord::get_db_block]
set released [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 1051 "Released $released placement fences ahead of the clock tree."

# Hold the block and bank gates at the root
# The tree builder moves a clock gate toward its loads, which would take each bank gate to its bank
# and the block gate to the middle of the strip.
set held 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_clock_ctrl.*u_icg $name]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
if {$held != 9} {
  utl::error FLW 1053 "Found $held block and bank clock gates, not 9."
}

# Move each scan-out driver beside its port
# The stitch leaves the driver at its chain's last flop, up to 500 um from the port, and it is
# kept whole for the chain's polarity, so no repair would buffer the bare wire it drives.
# Beside the port, the long wire moves to the flop's output, which repair does buffer, and a
# stronger driver takes the port's load and the wire to it.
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
      $inst swapMaster [[ord::get_db] findMaster [string map {x2_ x4_} [[$inst getMaster] getName]]]
      $inst setDoNotTouch 1
      incr moved
    }
  }
}
detailed_placement
utl::info FLW 1052 "Moved $moved scan-out drivers beside their ports."
