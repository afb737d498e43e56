# Flat timing of the atomic cache

foreach name {FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_SDC FLAT_REPORT FLAT_RECORDS FLAT_TREE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "flat_timing: $name is not set"
    exit 1
  }
}
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 5}]
set endpoint_limit 2000
set began [clock seconds]
sta::set_thread_count 1

# Read one corner's Liberty and both netlists, the bank's gates in place of its timing view
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
puts "Linked $::env(FLAT_TOP) in [expr {[clock seconds] - $began}] s"

set records [open $::env(FLAT_RECORDS) w]
set report [open $::env(FLAT_REPORT) w]

# Find the bank copies, which must be modules of gates and not leaf cells
set banks {}
set iterator [[sta::top_instance] child_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  if {[get_name [$inst cell]] eq "cache_bank"} {
    lappend banks $inst
  }
}
$iterator finish
foreach bank $banks {
  set leaf [$bank is_leaf]
  puts $records "bank [get_full_name $bank] [expr {$leaf ? "leaf" : "gates"}]"
}
puts "Found [llength $banks] bank copies"

# Parasitics of the top, then of each bank copy by its path
if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  puts $records "spef top $::env(FLAT_TOP_SPEF)"
}
if {[info exists ::env(FLAT_BANK_SPEFS)]} {
  foreach {path spef} $::env(FLAT_BANK_SPEFS) {
    read_spef -path $path $spef
    puts $records "spef $path $spef"
  }
}
puts "Read the parasitics in [expr {[clock seconds] - $began}] s"

# Constraints of the mode, with propagated clocks where the netlists have their trees
set ::clock_tree_built $::env(FLAT_TREE)
source $::env(FLAT_SDC)

# OpenSTA passes no clock edge through an ASAP7 clock gate whose SE is held at 1, which would leave every
# gated register untimed in shift. Hold the scan flops' SE pins at 1 in place of the port, so that the gates
# keep their enables free and time the same arc as an open gate.
if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]] eq "1"} {
  set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "name == SE"]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  puts $records "scan_enable_pins [llength $scan_enables]"
  puts "Held scan_en at 1 on [llength $scan_enables] scan flop pins in place of the port"
}

# The SRAM views are typical only, so their delays carry the derate that the bank's constraints give them
set sram_cells [get_lib_cells -quiet {*/fakeram_32x46 */fakeram_256x128 */fakeregfile_64x64}]
if {[llength $sram_cells] != 3} {
  error "found [llength $sram_cells] of the three SRAM views to derate"
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
foreach clock [all_clocks] {
  puts $records "clock [get_name $clock] [$clock is_propagated]"
}
puts "Read $::env(FLAT_SDC) in [expr {[clock seconds] - $began}] s"

# Report to the file and keep the text; an error in the command stops the session
proc section {title command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$title: $message"
  }
  puts $::report "== $title"
  puts $::report $text
  return $text
}

# Clock arrivals at every core_clk register of the flat block, midway between early and late so that the
# derates cancel, by level: the top and each bank copy
if {$::env(FLAT_TREE)} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fake* $master]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) > 1e20 || abs($late) > 1e20} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set group top
    regexp {^g_bank\\?\[(\d)\\?\]\.u_bank/} [get_full_name $pin] -> group
    dict lappend arrivals $group [expr {($early + $late) / 2.0}]
  }
  dict for {group values} $arrivals {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts $records [format "arrivals %s %d %.2f %.2f %.2f" $group [llength $values] [lindex $sorted 0] \
      [expr {$sum / [llength $values]}] [lindex $sorted end]]
  }
  puts "Read core_clk arrivals at [llength [concat {*}[dict values $arrivals]]] registers"
}

set text [section "Parasitic annotation" {report_parasitic_annotation}]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "report_parasitic_annotation: no count of unannotated drivers"
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $text -> partial

# Name the drivers without parasitics where they are few enough to read, and count those that drive
# no load (an unused full-adder output or tie cell), whose nets the SPEF leaves out
set dangling 0
if {$unannotated + $partial <= 1000} {
  set text [section "Drivers without parasitics" {report_parasitic_annotation -report_unannotated}]
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [sta::find_pin [string map {\\ {}} $name]]
    }
    if {$pin eq "NULL" || $pin eq ""} {
      error "driver $name without parasitics is not found"
    }
    set net [$pin net]
    if {$net ne "NULL" && $net ne "" && [llength [sta::net_load_pins $net]] == 0} {
      incr dangling
    }
  }
}
puts $records "unannotated $unannotated $partial $dangling"

set text [section "Other setup checks" {check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks}]
puts $records "setup_checks [llength [regexp -all -inline -line {^Warning: .*} $text]]"

# Slack and violations of each kind
foreach {kind side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  puts $records "slack $kind $worst $total $count"
  puts "$kind: worst slack $worst, total negative $total, $count violating endpoints"
}

# Edge and load limits at every pin, which the bank's views hide at the bank's inputs
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts $records "limits $slews $loads"
puts "limits: $slews pins over their edge limit, $loads over their load limit"
if {$slews + $loads > 0} {
  section "Pins over their limits" {report_check_types -max_slew -max_capacitance -violators}
}

# Worst paths of each kind, and whether each crosses a bank's edge
proc domain {name} {
  if {[regexp {^(g_bank\\?\[\d\\?\]\.u_bank)/} $name -> bank]} {
    return $bank
  }
  return top
}

foreach {kind side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange [lsort -command {apply {{a b} {
    expr {[sta::time_sta_ui [$a slack]] < [sta::time_sta_ui [$b slack]] ? -1 : 1}
  }}} $ends] 0 [expr {$path_count - 1}]]
  set rank 0
  foreach end $ends {
    incr rank
    # The path's pins run from the endpoint back to the clock source, so the data part ends at the start point
    set path [$end path]
    set names [lmap pin [$path pins] {get_full_name $pin}]
    set first [get_full_name [[$path start_path] pin]]
    set at [lsearch -exact $names $first]
    if {$at < 0} {
      error "start point $first is not on its own path"
    }
    set domains [lsort -unique [lmap name [lrange $names 0 $at] {domain $name}]]
    set crosses [expr {[llength $domains] > 1 ? "yes" : "no"}]
    puts $records "path $kind $rank [format %.2f [sta::time_sta_ui [$end slack]]] $crosses $first [get_full_name [$end pin]] [join $domains ,]"
  }
  sta::set_report_path_format full_clock_expanded
  section "Worst $kind paths" [list sta::report_path_ends $ends]
}

# Sort the endpoints that check_setup calls unconstrained into those that a path delay still times and
# those that no check reaches, with the start points of their paths. This comes last, because the search
# for unconstrained paths stays in force for the commands after it.
set text [section "Unconstrained endpoints" {check_setup -verbose -unconstrained_endpoints}]
set listed 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> listed
set names [lmap line [split $text "\n"] {expr {[regexp {^\s+(\S+)$} $line -> name] ? $name : [continue]}}]
if {[llength $names] != $listed} {
  error "check_setup listed $listed unconstrained endpoints but [llength $names] names were read"
}
puts $records "unconstrained $listed"
set checked 0
foreach name $names {
  # Leave the rest undecided past a limit, since each takes a search of its own
  if {[incr checked] > $endpoint_limit} {
    puts $records "endpoint $name undecided -"
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    error "unconstrained endpoint $name is not found"
  }
  set timed 0
  foreach end [find_timing_paths -to $pin -path_delay max -unconstrained] {
    if {![$end is_unconstrained]} {
      set timed 1
    }
  }
  set starts [lsort -unique [lmap point [get_fanin -to $pin -startpoints_only -flat] {get_full_name $point}]]
  puts $records "endpoint $name [expr {$timed ? "timed" : "open"}] [expr {[llength $starts] ? [join $starts ,] : "-"}]"
}

close $report
puts $records "seconds [expr {[clock seconds] - $began}]"
close $records
puts "Done in [expr {[clock seconds] - $began}] s"
