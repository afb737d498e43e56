# Clock tree measurement

foreach name {CLOCK_LEFS CLOCK_DEF CLOCK_LIBS CLOCK_SDC CLOCK_RC CLOCK_RECORDS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "clock_report: $name is not set"
    exit 1
  }
}

# Read the layout and the slow corner
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
puts "Read [llength [[ord::get_db_block] getInsts]] instances from $::env(CLOCK_DEF)"

# Wires as the flow times them from the clock tree on
source $::env(CLOCK_RC)
source [file join [file dirname [info script]] .. flow clock_tree.tcl]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted, $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "Parasitics: $parasitics"

# Read the functional constraints as the flow does once the tree is built
set ::clock_tree_built 1
source $::env(CLOCK_SDC)

# Update the timing before any arrival is read, since reading one from a stale graph crashes the timer
sta::worst_slack_cmd max

set records [open $::env(CLOCK_RECORDS) w]
puts $records "parasitics $parasitics"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc centre {box} {
  return "[um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]"
}

# Clock arrival of an edge at a pin, less the time of the edge at the source
proc latency {clock pin active inverted} {
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  set sta_pin [sta::find_pin $name]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    error "no timing pin for $name"
  }
  set waveform [$clock waveform]
  set source [expr {$inverted ? ($active eq "rise" ? "fall" : "rise") : $active}]
  set edge [sta::time_sta_ui [lindex $waveform [expr {$source eq "rise" ? 0 : 1}]]]
  set early [get_property $sta_pin arrival_min_$active]
  set late [get_property $sta_pin arrival_max_$active]
  if {abs($early) > 1e20 || abs($late) > 1e20} {
    error "no clock arrival at $name"
  }
  return [format %.2f [expr {($early + $late) / 2.0 - $edge}]]
}

proc gate_list {gates} {
  return [expr {[llength $gates] ? [join $gates ,] : "-"}]
}

proc output_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Walk each clock from its port to its sinks
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [$clock sources]
  if {[llength $sources] != 1} {
    error "$name has [llength $sources] sources, expected one port"
  }
  set port_name [get_full_name [lindex $sources 0]]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "$name: no port $port_name in the layout"
  }
  set port_box [$bterm getBBox]
  puts $records "clock $name [$clock is_propagated] [format %.1f [sta::time_sta_ui [$clock period]]] [centre $port_box]"

  # Queue entries are {net buffers inversions gates}
  set queue [list [list [$bterm getNet] 0 0 {}]]
  set seen {}
  set counts [dict create flop 0 latch 0 gate 0 macro 0 buffer 0 other 0]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net buffers inversions gates
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set where [centre [$inst getBBox]]
      if {[[$inst getMaster] isBlock]} {
        set kind [expr {[string match fake* $master] ? "sram" : "block"}]
        dict incr counts macro
        puts $records "sink $name $kind [$inst getName]/$pin $master $buffers [gate_list $gates] [centre [$iterm getBBox]] [latency $clock $iterm rise [expr {$inversions % 2}]]"
      } elseif {[regexp {^ICG} $master]} {
        if {$pin ne "CLK"} {
          continue
        }
        dict incr counts gate
        puts $records "gate $name [$inst getName] $master $buffers [gate_list $gates] $where [latency $clock $iterm rise [expr {$inversions % 2}]]"
        foreach next [output_net $inst] {
          lappend queue [list $next $buffers $inversions [concat $gates [list [$inst getName]]]]
        }
      } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
        if {$pin ne "CLK"} {
          puts $records "data $name [$inst getName]/$pin $master"
          continue
        }
        set kind [expr {[regexp {^(DHL|DLL)} $master] ? "latch" : "flop"}]
        dict incr counts $kind
        set active [expr {[regexp {^(DFFL|DLL)} $master] ? "fall" : "rise"}]
        puts $records "sink $name $kind [$inst getName]/$pin $master $buffers [gate_list $gates] $where [latency $clock $iterm $active [expr {$inversions % 2}]]"
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        dict incr counts buffer
        set inverting [regexp {^(INV|CKINV)} $master]
        foreach next [output_net $inst] {
          lappend queue [list $next [expr {$buffers + 1}] [expr {$inversions + $inverting}] $gates]
        }
      } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
      } else {
        # Follow other cells too, so that a clock mux or logic in the tree is reported, not lost
        dict incr counts other
        puts $records "other $name [$inst getName]/$pin $master $buffers"
        foreach next [output_net $inst] {
          lappend queue [list $next $buffers $inversions $gates]
        }
      }
    }
  }
  puts $records "tree $name [dict get $counts buffer] [dict get $counts other]"
  puts "$name: [dict get $counts flop] flops, [dict get $counts latch] latches, [dict get $counts gate] gates, [dict get $counts macro] macro pins, [dict get $counts buffer] buffers, [dict get $counts other] other cells"
}

# Count the register clock pins outside macros, which every clock walk together must reach
set registers 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
    incr registers
  }
}
puts $records "registers $registers"
close $records
puts "Wrote $::env(CLOCK_RECORDS)"
