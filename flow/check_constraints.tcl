# Constraint coverage checks

# Stop on any endpoint, port or register clock that the constraints leave
# untimed. Asynchronous reset pins (ASYNC_INPUTS) carry no input delay, so
# they and any port or endpoint that only set_max_delay times count as
# constrained.
set async_inputs [expr {[info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : ""}]
with_output_to_variable gaps {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops
}
set untimed {}
set bounded 0
foreach line [split $gaps "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  if {$name in $async_inputs} {
    incr bounded
    continue
  }
  set pins [get_pins -quiet $name]
  set ports [get_ports -quiet $name]
  set path ""
  if {[llength $pins] > 0} {
    with_output_to_variable path {
      report_checks -to $pins -path_delay max -format end
    }
  } elseif {[llength $ports] > 0} {
    with_output_to_variable path {
      report_checks -from $ports -path_delay max -format end
      report_checks -to $ports -path_delay max -format end
    }
  }
  if {[string match "*max_delay*" $path]} {
    incr bounded
    continue
  }
  lappend untimed $name
}
if {[llength $untimed] > 0} {
  puts $gaps
  utl::error FLW 951 "The constraints leave [llength $untimed] ports, endpoints or clocks untimed, such as [lrange $untimed 0 4]."
}
utl::info FLW 950 "Every endpoint, port and register clock is constrained, $bounded of them by set_max_delay alone."
