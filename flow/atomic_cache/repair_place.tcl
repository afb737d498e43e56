# Setup repair before detailed placement

# Measure a flavor's share of the standard cells, by the suffix of their masters
proc vt_share {suffix} {
  set total 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr total
    if {[string match "*_ASAP7_75t_$suffix" [$master getName]]} {
      incr count
    }
  }
  return [expr {$total == 0 ? 0.0 : 100.0 * $count / $total}]
}

# Report slack and the SLVT share
proc report_setup {label} {
  utl::info FLW 1041 [format "%s: WNS %.1f, TNS %.1f, SLVT %.1f%% of the cells." $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [vt_share SL]]
}

# Buffer the data inputs that port buffering left out
# The port buffering of the placement step passed over l2_req_ready once core_clk moved to the west
# edge, and sign-off wants a buffer between every port and its logic.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set logic_loads 0
  set buffered 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    incr logic_loads
    if {[string match input* [[$iterm getInst] getName]]} {
      set buffered 1
    }
  }
  if {$logic_loads == 0 || $buffered} {
    continue
  }
  insert_buffer -net [sta::find_net [$net getName]] -buffer_cell BUFx3_ASAP7_75t_SL \
    -buffer_name input_port -net_name input_port_net
  lappend added_buffers [$bterm getName]
}
utl::info FLW 1044 "Buffered [llength $added_buffers] inputs that port buffering left out: $added_buffers"

# Report the slack that placement left
estimate_parasitics -placement
report_setup "Before repair"

# Repair on RVT and LVT alone
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing_helper -setup
report_setup "After repair on LVT"

# Let SLVT take what is left, then put back the flow's own exclusions, which also cover some SLVT cells
unset_dont_use $slvt_cells
set_dont_use $::env(DONT_USE_CELLS)
if {[sta::worst_slack -max] < 0} {
  repair_timing_helper -setup
  report_setup "After repair on SLVT"
}

# Check the SLVT share against its limit
set slvt_share [vt_share SL]
if {$slvt_share > $::env(SLVT_LIMIT)} {
  utl::error FLW 1042 [format "SLVT is %.1f%% of the cells, over the limit of %s%%." $slvt_share $::env(SLVT_LIMIT)]
}

# Add new cells to the fence they sit in. Buffers from repair join no group, so
# legalization would otherwise move every one that landed inside a fence out to its edge.
set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  set group [$block findGroup [$region getName]]
  if {$group eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}

# Find the unfenced cells inside each fence
set adopted 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach fence $fences {
    lassign $fence x_min y_min x_max y_max group
    if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
      $group addInst $inst
      incr adopted
      break
    }
  }
}
utl::info FLW 1043 "Added $adopted unfenced cells to the fences they sit in."
