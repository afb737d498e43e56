# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]

# Place the cells once so that chains can follow their locations
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : ""}]
    if {$input eq ""} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set input $candidate
        }
      }
    }
    set net [$input getNet]
  }
  return ""
}

# Group the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}
if {[dict exists $domains ""]} {
  utl::error FLW 941 "[llength [dict get $domains {}]] scan flops have no clock port."
}

# Share the chains out over the domains by their flop counts, at least one each
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
set chain_count $::env(SCAN_CHAINS)
set shares [dict create]
dict for {clock flops} $domains {
  dict set shares $clock [expr {max(1, round(double($chain_count) * [llength $flops] / $total))}]
}
set largest [lindex [lsort -integer -decreasing -index 1 [lmap {clock flops} $domains {list $clock [llength $flops]}]] 0 0]
dict incr shares $largest [expr {$chain_count - [tcl::mathop::+ {*}[dict values $shares]]}]
if {[dict get $shares $largest] < 1} {
  utl::error FLW 943 "$chain_count chains are too few for [dict size $domains] clock domains."
}

# Cut each domain into upright stripes, one for each chain. A chain climbs the west half of its stripe and comes back down the east half
set chains {}
set chain_clocks {}
dict for {clock flops} $domains {
  set located [lmap inst $flops {
    lassign [$inst getLocation] x y
    list $x $y $inst
  }]
  set located [lsort -integer -index 0 $located]
  set stripes [dict get $shares $clock]
  set size [llength $located]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set part [lrange $located [expr {$stripe * $size / $stripes}] [expr {($stripe + 1) * $size / $stripes - 1}]]
    set half [expr {[llength $part] / 2}]
    set up [lsort -integer -index 1 [lrange $part 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $part $half end]]
    lappend chains [lmap entry [concat $up $down] {lindex $entry 2}]
    lappend chain_clocks $clock
  }
}

# Stitch each chain from scan_in to scan_out
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 942 "Chain $index has no scan_in or scan_out port."
  }
  set previous [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # SDFH has only QN, so each stage inverts. An inverter ends an odd chain to give scan_out the polarity of scan_in
  set old_net [$scan_out getNet]
  set out_net [odb::dbNet_create $block "scan_out_net_$index"]
  $scan_out connect $out_net
  set end_cell [expr {[llength $chain] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set driver [odb::dbInst_create $block [$db findMaster $end_cell] "scan_out_driver_$index"]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $previous
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $out_net
    }
  }
  lassign [[lindex $chain end] getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED

  # Drop the tie cell that drove the port in the RTL once no port is left on it
  set ties [lmap iterm [$old_net getITerms] {
    expr {[string match TIE* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
  }]
  if {[llength [$old_net getBTerms]] == 0 && [llength $ties] == [llength [$old_net getITerms]]} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old_net
  }

  puts $report "chain $index clock [lindex $chain_clocks $index] length [llength $chain] scan_in [$scan_in getName] scan_out [$scan_out getName]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  incr index
}
close $report
set_dont_touch [get_cells scan_out_driver_*]
utl::info FLW 940 "Stitched [llength $chains] chains of [join [lmap chain $chains {llength $chain}] {, }] scan flops."
