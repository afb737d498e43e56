# Bank clock tree repair

# Report whether a clock net reaches core_clk through buffers alone
proc bank_ungated {net} {
  while {[$net getName] ne "core_clk"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 1
}

# Find the ungated leaf buffers, those that drive register clock pins
set leaves {}
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && [bank_ungated $net]} {
    lappend leaves [$driver getInst]
  }
}
puts "Found [llength $leaves] ungated leaf buffers of the register tree"

# Hang each SRAM clock pin on a buffer of its own beside the pin, fed from the net above the nearest leaf
# A leaf net that also reached the SRAM would carry up to 70 um of wire and slow the edges at its registers.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach iterm $::bank_sram_clock_pins {
  set pin [$iterm getBBox]
  set best ""
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  foreach leaf_pin [$best getITerms] {
    if {[$leaf_pin isInputSignal]} {
      $iterm connect [$leaf_pin getNet]
    }
  }

  set macro [[$iterm getInst] getBBox]
  if {[$pin xCenter] - [$macro xMin] < [$macro xMax] - [$pin xCenter]} {
    set x [expr {double([$macro xMin]) / $dbu - 2.0}]
  } else {
    set x [expr {double([$macro xMax]) / $dbu + 2.0}]
  }
  set y [expr {double([$pin yCenter]) / $dbu}]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins [get_pins $name] -location [list $x $y] \
    -buffer_name sram_clkbuf -net_name sram_clknet
  puts "Buffered $name from the net above [$best getName], [expr {$best_distance / double($dbu)}] um away"
}

# Repair timing with port budgets on the built tree
source [file join [file dirname [info script]] .. post_cts.tcl]

# Report the built tree
report_clock_skew
report_clock_min_period
