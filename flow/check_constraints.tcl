# Constraint coverage checks

# Stop on any endpoint, port or register clock that the constraints leave untimed
with_output_to_variable gaps {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops
}
if {[string trim $gaps] ne ""} {
  puts $gaps
  utl::error FLW 951 "The constraints leave parts of the design untimed."
}
utl::info FLW 950 "Every endpoint, port and register clock is constrained."
