# Partition views of one corner

set corner $::env(VIEW_CORNER)
set stage [scan [file tail $::env(VIEW_DB)] %d]
set from_netlist [expr {[file extension $::env(VIEW_DB)] eq ".v"}]

# Read the stage from its database, or from its DEF where the session has no database reader
proc view_read_layout {} {
  if {[file extension $::env(VIEW_DB)] eq ".def"} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    read_def $::env(VIEW_DB)
  } else {
    read_db $::env(VIEW_DB)
  }
}

# Abstract of the partition, or the corner's libraries, SRAMs last
switch $corner {
  abstract {
    view_read_layout
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "Wrote the abstract of [file tail $::env(VIEW_DB)]."
    exit
  }
  slow { set libraries $::env(SLOW_LIB_FILES) }
  typ {
    if {[info exists ::env(TYP_LIB_FILES)]} {
      set libraries $::env(TYP_LIB_FILES)
    } else {
      set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
    }
  }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { error "No libraries for corner $corner." }
}

# The routed stage is read as its netlist, whose names match the SPEF: read from the DEF, the top's
# instances named with a '/' inside (flattened hierarchy, such as u_l2_port.u_east_buffer/in_ready)
# found no parasitics, and 31,523 drivers of the top went unannotated (trial of run r18), so the top's
# views were timed on estimated wires
if {$from_netlist} {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $::env(VIEW_DB)
  link_design $::env(DESIGN_NAME)
} else {
  view_read_layout
  foreach library $libraries {
    read_liberty $library
  }
}

# Constraints, with the tree's latency once the clock is built
if {$stage >= 4} {
  set ::clock_tree_built 1
}
set max_slew $::env(VIEW_MAX_TRANSITION)
proc view_constraints {stage max_slew} {
  read_sdc $::env(VIEW_SDC)
  if {$stage >= 4} {
    set_propagated_clock [all_clocks]
  }

  # Clear any source latency, which the model would add to every arc
  set_clock_latency -source 0 [all_clocks]

  # Time data inputs at the slowest edge that the pins allow
  # The model's setup and hold values are scalars, taken at the edge that the session gives each
  # input. With ideal edges the bank's view read 114 ps less setup time than the netlist at the
  # end of a wire across a bank (run r16). Hold keeps the ideal edge, the early side.
  set_input_transition -max $max_slew [all_inputs -no_clocks]

  # Leave the output loads to the integrating level
  # The model's delay tables count their load on top of the session's own. With the top's 20 fF
  # kept, the entry for 2.88 fF read 880 ps where the session read 875 ps at 20 fF (run r17
  # trial), and the bank's 110 fF would have delayed every output arc by as much again.
  set_load 0 [all_outputs]
}
view_constraints $stage $max_slew

# Parasitics of the stage: the routed level's SPEF from its final report
# Extraction in a session that reads the DEF left most wire capacitance out, and the views then
# gave the bank's clock tree 50 ps less latency than sign-off extraction does.
if {[info commands set_layer_rc] ne ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {$stage >= 6} {
  read_spef $::env(VIEW_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts $annotation
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found} $annotation -> listed names]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }

  # Leave out drivers whose nets have no load, such as unused carry outputs and tie cells, which get no wire
  set unannotated 0
  set dangling 0
  foreach name [split [string trim $names] "\n"] {
    set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]
    if {$net ne "" && [llength $loads] == 0} {
      incr dangling
    } else {
      incr unannotated
    }
  }
  if {$unannotated + $dangling != $listed} {
    error "report_parasitic_annotation listed [expr {$unannotated + $dangling}] unannotated drivers, not $listed"
  }
  puts "Unannotated drivers: $unannotated with loads, $dangling without"
  set partial 0
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  set allowed [expr {[info exists ::env(VIEW_MAX_UNANNOTATED)] ? $::env(VIEW_MAX_UNANNOTATED) : 10}]
  if {$unannotated + $partial > $allowed} {
    error "the SPEF left $unannotated drivers unannotated and $partial partly, more than $allowed"
  }
} elseif {$from_netlist} {
  error "stage $stage has no SPEF, and a netlist session can't extract or estimate its wires"
} elseif {$stage >= 5} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# Worst paths and the timing model
report_checks -path_delay min_max -format end -group_path_count 3
report_net core_clk
set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

# Drop the supply pins, which a DEF gives as ports and the model then lists as signal inputs
set supplies {}
if {!$from_netlist} {
  set supplies [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [$bterm getName] : [continue]}
  }]
}
set channel [open $view]
set text [read $channel]
close $channel
foreach supply $supplies {
  set text [regsub [format {\n *pin\("%s"\) \{[^\}]*\}} $supply] $text ""]
}

# Give every input the edge limit it was timed at, and every output the load it was sized for
set max_load $::env(VIEW_MAX_CAPACITANCE)
set inputs [regsub -all {(\n *)direction : input;} $text "\\1direction : input;\\1max_transition : $max_slew;" text]
set outputs [regsub -all {(\n *)direction : output;} $text "\\1direction : output;\\1max_capacitance : $max_load;" text]
if {$inputs == 0 || $outputs == 0} {
  error "found $inputs inputs and $outputs outputs in $view"
}
puts "Limited $inputs inputs to $max_slew ps edges and $outputs outputs to $max_load fF."

# Give the clock pin the mean latency of the partition's registers as its tree path, early and late
# The model takes the latest sink, an SRAM clock pin that lags the registers on purpose, and the
# top's tree then clocked the bank's registers 60 ps before its own.
set tree_clocks [expr {[info exists ::env(VIEW_TREE_CLOCKS)] ? $::env(VIEW_TREE_CLOCKS) : {}}]
foreach clock_name $tree_clocks {
  set waveform [[sta::find_clock $clock_name] waveform]
  foreach {type side} {min_clock_tree_path min max_clock_tree_path max} {
    set values {}
    foreach edge {rise fall} {
      set sum 0.0
      set time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
      set count 0
      foreach pin [all_registers -clock_pins -clock $clock_name] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master] || [string match fake* $master]} {
          continue
        }
        set sum [expr {$sum + [get_property $pin arrival_${side}_$edge]}]
        incr count
      }
      lappend values [format %.5f [expr {$sum / $count - $time}]]
    }
    set pattern [format {(timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")} $type]
    if {[regsub $pattern $text "\\1[lindex $values 0]\\2[lindex $values 1]\\3" text] != 1} {
      error "found no single $type in $view"
    }
    puts "Set $type of $clock_name to the registers' mean latency, [join $values { and }] (rise and fall)."
  }
}
set channel [open $view w]
puts -nonewline $channel $text
close $channel
puts "Wrote the $corner timing view of [file tail $::env(VIEW_DB)]."

# Hold view: the same model with each output's earliest clock-to-output
# An arc holds one delay, and the model gives the latest path, up to 285 ps after the earliest
# at SS in run r16, which would let the integrating level pass hold that the netlist misses.
# The earliest path shares the latest one's output stage, so the tables are shifted whole by the
# spread of arrivals at the port's driver. An
# output with arcs from two clocks gets the spread over both on each, which can only be earlier.
set shifted 0
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set shifts [dict create]
  if {$from_netlist} {
    set net_name $name
  } else {
    set net_name [[[[ord::get_db_block] findBTerm $name] getNet] getName]
  }
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "found [llength $driver] drivers of $name"
  }
  foreach rf {rise fall} {
    set late [get_property $driver arrival_max_$rf]
    set early [get_property $driver arrival_min_$rf]
    if {$late ne "INF" && $early ne "-INF" && $late ne "" && $early ne ""} {
      dict set shifts cell_$rf [expr {$late - $early}]
    }
  }

  # Shift the delay tables of each clock's arcs, line by line within the pin
  set start [string first "pin(\"$name\") \{" $text]
  set end [string first "\n    \}" $text $start]
  if {$start < 0 || $end < 0} {
    error "found no pin $name in $view"
  }
  set lines {}
  set clock_name {}
  set table {}
  foreach line [split [string range $text $start $end] "\n"] {
    if {[regexp {related_pin : "([^"]+)";} $line -> pin_name]} {
      set clock_name $pin_name
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type] && ![string match *_edge $type]} {
      set clock_name {}
    } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]
              && $clock_name ne {} && [dict exists $shifts $table]} {
      set shift [dict get $shifts $table]
      set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value - $shift}]}] ,]$tail
      incr shifted
    }
    lappend lines $line
  }
  set text [string replace $text $start $end [join $lines "\n"]]
}
if {$shifted == 0} {
  error "found no output arc to shift in $view"
}
set hold_view [file rootname $view]_hold.lib
set text [regsub {library \((\w+)\)} $text {library (\1_hold)}]
set channel [open $hold_view w]
puts -nonewline $channel $text
close $channel
puts "Wrote the $corner hold view with $shifted output arcs at their earliest paths."

# Setup and hold arcs with the level's own derates
# The integrating level derates a view's delay arcs as it does any cell's, but a setup or hold arc
# is a check, which it takes as written, and write_timing_model writes the same check arcs with the
# derates in force or not (tried on the bank: all 716 equal). Without them the top's view read input
# hold up to 36 ps kinder than its netlist (run r17). So each input's check arcs move by the derates'
# share of its path inside the level, measured here with the constraints' derates
# (view_check_arcs) against without, for rising and falling data apart: the change in slack less
# the change in the input's own arrival, which counts from a register clock pin of the level
# (-reference_pin) and so is derated too, though the integrating level launches it.
proc view_port_slacks {} {
  set slacks [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach {side check} {max setup min hold} {
      foreach rf {rise fall} {
        set ends [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1]
        if {[llength $ends] == 0} {
          set value {none none}
        } else {
          set end [lindex $ends 0]
          set value [list [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [[[$end path] start_path] arrival]]]
        }
        dict set slacks [get_full_name $port] $check $rf $value
      }
    }
  }
  return $slacks
}
set plain [view_port_slacks]
set ::view_check_arcs 1
view_constraints $stage $max_slew
set derated [view_port_slacks]

# The share applies to paths that end at a register: an input with a path to an output would mix in
# a delay arc, which the integrating level derates itself
foreach target [list $view $hold_view] {
  set channel [open $target]
  set text [read $channel]
  close $channel
  set lines {}
  set pin {}
  set related {}
  set type {}
  set moved 0
  set untimed {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
      set type {}
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
      if {[dict exists $plain $related]} {
        error "$pin has an arc from the data input $related in $target: the derates' share is not separable"
      }
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\) \{} $line -> rf]} {
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head value tail]
              && [regexp {^(setup|hold)_} $type -> check]} {
      if {![dict exists $plain $pin]} {
        error "$pin has a $type arc in $target but no slack in the session"
      }
      lassign [dict get $plain $pin $check $rf] slack arrival
      lassign [dict get $derated $pin $check $rf] derated_slack derated_arrival
      # An arc that the mode doesn't time (a scan input under a false path) keeps the model's value
      set finite 1
      foreach number [list $slack $arrival $derated_slack $derated_arrival] {
        if {![string is double -strict $number] || abs($number) > 1e20} {
          set finite 0
        }
      }
      if {!$finite} {
        lappend untimed "$pin $check $rf"
        lappend lines $line
        continue
      }
      # Hold: slack = arrival + path - required; setup: slack = required - arrival - path
      set sign [expr {$check eq "hold" ? 1 : -1}]
      set share [expr {$slack - $derated_slack + $sign * ($derated_arrival - $arrival)}]
      set line $head[format %.5f [expr {$value + $share}]]$tail
      incr moved
    }
    lappend lines $line
  }
  if {$moved == 0} {
    error "found no setup or hold arc in $target"
  }
  set channel [open $target w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  puts "Moved $moved setup and hold arcs of [file tail $target] by the derates' share of their slack."
  puts "Kept [llength $untimed] setup and hold arcs without a timed path in this mode: [lrange $untimed 0 9]"
}
