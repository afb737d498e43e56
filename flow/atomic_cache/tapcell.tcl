# Top rows and taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep rows in the strip alone; the channels between banks are for wires
set strip_top [expr {round($::env(STRIP_HEIGHT) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $strip_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 985 "Removed $removed rows above the strip, kept [llength [$block getRows]]."

source [file join [file dirname [info script]] .. tapcell.tcl]
