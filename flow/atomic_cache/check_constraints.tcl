# Top constraint coverage checks

# Stop on any endpoint, port or register clock that the constraints leave
# untimed. The reset pins are asynchronous and carry no input delay, so a
# port or endpoint that only set_max_delay times counts as constrained.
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
  if {$name in $::env(ASYNC_INPUTS)} {
    incr bounded
    continue
  }
  with_output_to_variable path {
    report_checks -to [get_pins -quiet $name] -path_delay max -format end
  }
  if {[string match "*max_delay*" $path]} {
    incr bounded
    continue
  }
  lappend untimed $name
}
if {[llength $untimed] > 0} {
  puts $gaps
  utl::error FLW 1021 "The constraints leave [llength $untimed] ports, endpoints or clocks untimed, such as [lrange $untimed 0 4]."
}
utl::info FLW 1020 "Every endpoint, port and register clock is constrained, $bounded of them by set_max_delay alone."
