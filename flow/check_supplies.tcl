# Supply checks

set block [ord::get_db_block]

# Stop on any supply pin left off its net
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open] > 0} {
  utl::error FLW 931 "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]."
}

# Stop on grid shapes or macro pins that the grid does not reach
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
utl::info FLW 930 "Every supply pin is on its net and both grids are connected."
