# Power of the runs at TT

# Read the TT libraries, the netlists and link the top
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)
puts "POWER_LINKED $::env(POWER_TOP) [llength [get_cells -hierarchical *]] instances"

# Clocks of the func mode
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics of each level by its instance path
foreach {path spef} $::env(POWER_SPEFS) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  puts "POWER_SPEF $path $spef"
}
report_parasitic_annotation

# Annotate each run's window and report its power
foreach {run saif} $::env(POWER_SAIFS) {
  puts "POWER_RUN $run"
  read_saif -scope atc_tb/dut $saif

  # Set the pins that the SAIF cannot name
  set power_pins {}
  if {[file exists $::env(POWER_OUT)/$run.pins.tcl]} {
    source $::env(POWER_OUT)/$run.pins.tcl
  }
  set found 0
  set missing 0
  foreach {pin_name activity duty} $power_pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      incr missing
    } else {
      set_power_activity -pins $pin -activity $activity -duty $duty
      incr found
    }
  }
  puts "POWER_PINS $run $found set, $missing not found"
  report_activity_annotation
  report_activity_annotation -report_unannotated > $::env(POWER_OUT)/$run.unannotated.txt
  report_power -digits 6
  report_power -format json -digits 9 > $::env(POWER_OUT)/$run.power.json
  report_power -instances [get_cells $::env(POWER_SRAMS)] -format json -digits 9 > $::env(POWER_OUT)/$run.srams.json

  # Report the activity that the timer uses on the probe pins
  foreach pin_name $::env(POWER_PROBES) {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      puts "POWER_PROBE $run $pin_name missing"
    } else {
      puts "POWER_PROBE $run $pin_name [get_property $pin activity]"
    }
  }
  puts "POWER_RUN_DONE $run"
}
puts "POWER_DONE"
