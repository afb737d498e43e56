# Strip regions

# The placer takes a region as a fence for its members alone. A port's
# region holds its registers under its pins, and its logic is left free to
# gather round it. A column's region holds whole units, logic and all.
# Regions may not overlap, and the rest of the strip stays free.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Span of the south pins whose names start with a prefix
proc pin_span {prefix} {
  set low ""
  set high ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string first $prefix [$bterm getName]] != 0} {
      continue
    }
    set box [$bterm getBBox]
    set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
    set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
  }
  if {$low eq ""} {
    utl::error FLW 1031 "No pins start with $prefix."
  }
  return [list $low $high]
}

# Span of the south row's bank in a column, from its outline
proc bank_span {column} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "cache_bank" && [regexp {(\d+)} [$inst getName] -> index] && $index == $column} {
      set box [$inst getBBox]
      return [list [$box xMin] [$box xMax]]
    }
  }
  utl::error FLW 1032 "No bank in column $column."
}

# Instances whose names start with any of the prefixes, compared without the escapes that the database keeps
proc members {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Fence the members into a box over a span, against the strip's bottom or top, tall enough for them at the region density
proc anchor {name prefixes span side} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set insts [members $prefixes]
  if {[llength $insts] == 0} {
    utl::error FLW 1033 "No instances start with $prefixes."
  }
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  lassign $span low high
  set low [expr {max($low, [$core xMin])}]
  set high [expr {min($high, [$core xMax])}]
  set rows [expr {int(ceil($area / $::env(REGION_DENSITY) / ($high - $low) / $row_height))}]
  set strip_top [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]
  if {$side eq "bottom"} {
    set bottom [$core yMin]
    set top [expr {$bottom + $rows * $row_height}]
  } else {
    set top $strip_top
    set bottom [expr {$top - $rows * $row_height}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $low $bottom $high $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 1034 [format "Region %s holds %d instances in %.1f to %.1f um by %.1f to %.1f um." $name [llength $insts] \
    [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
}

# Port registers over their pins
anchor port0 u_port0. [pin_span lsu0_req_] bottom
anchor response0 u_response0. [pin_span lsu0_rsp_] bottom
anchor port1 u_port1. [pin_span lsu1_req_] bottom
anchor response1 u_response1. [pin_span lsu1_rsp_] bottom
anchor l2_request u_l2_port. [pin_span l2_req_] bottom
anchor l2_fill u_fill_port. [pin_span l2_fill_] bottom

# Queues, column buffers and merge stages of both banks of a column, across the column.
# The queues and buffers come whole from synthesis. With their registers fenced alone, their
# muxes gathered at the fence's edges, and the wires across those edges overflowed.
for {set column 0} {$column < 4} {incr column} {
  set prefixes {}
  foreach bank [list $column [expr {$column + 4}]] {
    foreach unit {u_queue u_rsp_buffer u_l2_buffer} {
      lappend prefixes "g_bank\[$bank\].$unit"
    }
  }
  foreach chain {u_response0 u_response1 u_l2_port} {
    lappend prefixes "$chain.u_chain.g_column\[$column\].u_stage"
  }
  anchor column$column $prefixes [bank_span $column] top
}

# Control unit at the west end, beside its pins; its clock gates move to the tree's taps at the clock tree step
anchor control {u_control. u_clock_ctrl.} [list [$core xMin] [lindex [pin_span lsu0_req_] 0]] bottom
