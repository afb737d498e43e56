# Constraint name checks

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)

# Note each pattern that finds nothing while the constraints are read
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command matched_$command
  proc $command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string index $word 0] eq "-"} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {[llength [matched_COMMAND {*}$options -quiet $pattern]] == 0} {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    set found [matched_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

# Read the constraints as the flow does
set sdc_file [lindex $::env(CHECK_SDC) 0]
read_sdc $sdc_file
if {[llength $unmatched] > 0} {
  foreach entry $unmatched {
    puts "Matches nothing: $entry"
  }
  utl::error FLW 961 "$sdc_file names objects that the design lacks."
}
utl::info FLW 960 "Every name in $sdc_file matches."
