# Scan chain stitching by location

source [file join [file dirname [info script]] scan_clock.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Place the cells once so that chains can follow their locations
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Group the scan flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}
if {[dict exists $domains ""]} {
  utl::error FLW 941 "[llength [dict get $domains {}]] scan flops have no clock port."
}

# Chains of each clock, by scan port index: CLOCK:FIRST-LAST
set plan [dict create]
foreach entry $::env(SCAN_CHAINS) {
  if {![regexp {^(\w+):(\d+)-(\d+)$} $entry -> clock first last] || $last < $first} {
    utl::error FLW 942 "Cannot read the chain entry $entry."
  }
  dict set plan $clock [list $first $last]
}
foreach clock [dict keys $domains] {
  if {![dict exists $plan $clock]} {
    utl::error FLW 943 "[llength [dict get $domains $clock]] scan flops on clock '$clock' have no chain."
  }
}

# Order the flops of one chain's stripe. A loop climbs the west half and
# comes back down the east half, so that both ends lie by the south pins.
# Bands run a few rows high, west to east and back, up the stripe. Gates
# takes the flops behind one clock gate in a row, because neighbours on one
# gate have little skew between them and need fewer hold buffers in shift.
# The groups follow their centres through the bands, and each group is
# walked from the flop nearest to the chain's last one.
proc stripe_order {flops order band} {
  if {$order eq "loop"} {
    set half [expr {[llength $flops] / 2}]
    set up [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
    return [lmap flop [concat $up $down] {lindex $flop 2}]
  }
  if {$order eq "bands"} {
    return [band_order $flops $band]
  }

  # Group the flops by clock gate, each group at its centre
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set centres {}
  dict for {gate members} $groups {
    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / $count}]
    lappend centres [list $x $y $gate]
  }

  # Walk the groups from the stripe's south-west corner
  set here [list [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 0}]] \
    [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 1}]]]
  set ordered {}
  foreach gate [band_order $centres $band] {
    set members [dict get $groups $gate]
    while {[llength $members] > 0} {
      set nearest 0
      set shortest Inf
      set index 0
      foreach flop $members {
        set distance [expr {abs([lindex $flop 0] - [lindex $here 0]) + abs([lindex $flop 1] - [lindex $here 1])}]
        if {$distance < $shortest} {
          set shortest $distance
          set nearest $index
        }
        incr index
      }
      set flop [lindex $members $nearest]
      lappend ordered [lindex $flop 2]
      set here [lrange $flop 0 1]
      set members [lreplace $members $nearest $nearest]
    }
  }
  return $ordered
}

# Take items {x y name} band by band up the stripe, west to east and back
proc band_order {items band} {
  set rows [dict create]
  foreach item $items {
    dict lappend rows [expr {int([lindex $item 1]) / $band}] $item
  }
  set ordered {}
  set eastward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -real -index 0 [dict get $rows $row]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend ordered {*}[lmap item $sorted {lindex $item 2}]
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# Cut each domain into upright stripes of equal counts, one per chain
set order $::env(SCAN_ORDER)
if {$order ni {loop bands gates}} {
  utl::error FLW 944 "SCAN_ORDER is $order, not loop, bands or gates."
}
set band [expr {$order in {bands gates} ? round($::env(SCAN_BAND) * $dbu) : 1}]
set where [dict create]
set chains {}
dict for {clock range} $plan {
  lassign $range first last
  if {![dict exists $domains $clock]} {
    utl::error FLW 945 "Chains $first to $last are planned on clock '$clock', which has no scan flops."
  }
  set flops [lmap inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    set gate [clock_gate [$inst findITerm CLK]]
    dict set where $inst [list $x $y $gate]
    list $x $y $inst $gate
  }]
  set flops [lsort -integer -index 0 $flops]
  set count [expr {$last - $first + 1}]
  set size [llength $flops]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set part [lrange $flops [expr {$stripe * $size / $count}] [expr {($stripe + 1) * $size / $count - 1}]]
    lappend chains [list [expr {$first + $stripe}] $clock [stripe_order $part $order $band]]
  }
}

# Stitch each chain from its scan_in to its scan_out
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index clock flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 946 "Chain $index has no scan_in or scan_out port."
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_net_$index"]
    $scan_in connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # SDFH stores through QN alone, so every stage inverts; an inverter at the end of an odd chain gives scan_out the polarity of scan_in
  set old_net [$scan_out getNet]
  set out_net [odb::dbNet_create $block "scan_out_net_$index"]
  $scan_out connect $out_net
  set polarity [expr {[llength $flops] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set driver [odb::dbInst_create $block [$db findMaster $polarity] "scan_out_driver_$index"]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $previous
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $out_net
    }
  }
  lassign [[lindex $flops end] getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED

  # Drop the tie cell that drove the port in the RTL once no port is left on it
  if {$old_net ne "NULL"} {
    set ties [lmap iterm [$old_net getITerms] {
      expr {[string match TIE* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
    }]
    if {[llength [$old_net getBTerms]] == 0 && [llength $ties] == [llength [$old_net getITerms]]} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }

  puts $report "chain $index clock $clock length [llength $flops] scan_in [$scan_in getName] scan_out [$scan_out getName]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
}
close $report
set_dont_touch [get_cells scan_out_driver_*]
utl::info FLW 940 "Stitched [llength $chains] chains of [join [lmap chain $chains {llength [lindex $chain 2]}] {, }] scan flops."

# Count the links between flops behind one clock gate, and the wire between linked flops
set links 0
set shared 0
set wire 0
foreach chain $chains {
  set flops [lindex $chain 2]
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    lassign [dict get $where $previous] x0 y0 gate0
    lassign [dict get $where $flop] x1 y1 gate1
    incr links
    incr shared [expr {$gate0 eq $gate1}]
    incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
}
utl::info FLW 947 [format "%d of %d links join flops behind one clock gate, over %.2f mm of wire (SCAN_ORDER %s)." \
  $shared $links [expr {$wire / 1000.0 / $dbu}] $order]
