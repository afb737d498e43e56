# Atomic cache constraints

# Read alone, as the flow reads it, the file leaves the test pins free so
# that repair also closes the shift paths; the mode files set top_mode.
if {![info exists top_mode]} {
  set top_mode flow
}

# Clocks
if {$top_mode eq "shift"} {
  set core_period 10000
  set fabric_period 10000
} else {
  set core_period 1176
  set fabric_period 2500
}
set jtag_period 20000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
create_clock -name jtag_tck -period $jtag_period [get_ports jtag_tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
if {$top_mode eq "shift"} {
  # Shift holds every clock gate open and takes the resets from their pins
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} elseif {$top_mode ne "flow"} {
  # Functional and BIST operation keep scan and the reset bypass off
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports -filter "direction == output" {l2_*}]

# Output edges, so that repair buffers the long wires from chain ends to their scan outputs
set_max_transition 100 [all_outputs]

# Ports by interface
set lsu_in [get_ports -filter "direction == input" {lsu*}]
set lsu_out [get_ports -filter "direction == output" {lsu*}]
set l2_in [get_ports -filter "direction == input" {l2_*}]
set l2_out [get_ports -filter "direction == output" {l2_*}]
set ahb_in [get_ports -filter "direction == input" {ahb_*}]
set ahb_out [get_ports -filter "direction == output" {ahb_*}]
set jtag_in [get_ports {jtag_tms jtag_tdi}]
set jtag_out [get_ports jtag_tdo]
set test_in [get_ports {scan_en test_mode}]

# Chains 0 to 47 shift on the core clock and chain 48 on the fabric clock
set fabric_chain 48
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_in [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_out [get_ports "scan_out\[$fabric_chain\]"]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set jtag_outside [at_mean_arrival jtag_tck]

if {$top_mode eq "shift"} {
  # Every port has a fifth of the shift period outside
  set_input_delay {*}$core_outside -max 2000 [concat $lsu_in $l2_in $test_in $core_scan_in]
  set_input_delay {*}$core_outside -min 0 [concat $lsu_in $l2_in $test_in $core_scan_in]
  set_output_delay {*}$core_outside -max 2000 [concat $lsu_out $l2_out $core_scan_out]
  set_output_delay {*}$core_outside -min 0 [concat $lsu_out $l2_out $core_scan_out]
  set_input_delay {*}$fabric_outside -max 2000 [concat $ahb_in $fabric_scan_in]
  set_input_delay {*}$fabric_outside -min 0 [concat $ahb_in $fabric_scan_in]
  set_output_delay {*}$fabric_outside -max 2000 [concat $ahb_out $fabric_scan_out]
  set_output_delay {*}$fabric_outside -min 0 [concat $ahb_out $fabric_scan_out]
  set_input_delay {*}$jtag_outside -max 2000 $jtag_in
  set_input_delay {*}$jtag_outside -min 0 $jtag_in
  set_output_delay {*}$jtag_outside -max 2000 $jtag_out
  set_output_delay {*}$jtag_outside -min 0 $jtag_out
} else {
  # Load-store unit ports. The response ready and the L2 request ready
  # load their output registers directly, so those paths end inside.
  set_input_delay {*}$core_outside -max 470 $lsu_in
  set_input_delay {*}$core_outside -min 0 $lsu_in
  set_output_delay {*}$core_outside -max 470 $lsu_out
  set_output_delay {*}$core_outside -min 0 $lsu_out

  # L2 request and fill ports
  set_input_delay {*}$core_outside -max 640 $l2_in
  set_input_delay {*}$core_outside -min 0 $l2_in
  set_output_delay {*}$core_outside -max 640 $l2_out
  set_output_delay {*}$core_outside -min 0 $l2_out

  # AHB slave
  set_input_delay {*}$fabric_outside -max 1000 $ahb_in
  set_input_delay {*}$fabric_outside -min 0 $ahb_in
  set_output_delay {*}$fabric_outside -max 1000 $ahb_out
  set_output_delay {*}$fabric_outside -min 0 $ahb_out

  # Test access port
  set_input_delay {*}$jtag_outside -max 5000 $jtag_in
  set_input_delay {*}$jtag_outside -min 0 $jtag_in
  set_output_delay {*}$jtag_outside -max 5000 $jtag_out
  set_output_delay {*}$jtag_outside -min 0 $jtag_out

  # Test pins and scan ports as in shift
  set_input_delay {*}$core_outside -max 2000 [concat $test_in $core_scan_in]
  set_input_delay {*}$core_outside -min 0 [concat $test_in $core_scan_in]
  set_output_delay {*}$core_outside -max 2000 $core_scan_out
  set_output_delay {*}$core_outside -min 0 $core_scan_out
  set_input_delay {*}$fabric_outside -max 2000 $fabric_scan_in
  set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
  set_output_delay {*}$fabric_outside -max 2000 $fabric_scan_out
  set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

  if {$top_mode eq "flow"} {
    # Repair hold at the core inputs against a clock 15 ps before the top's own mean.
    # The budgets are a contract against the mean over every register of the flat block,
    # which lay 9.9 and 10.3 ps before the top's own in run r16 and a trial of run r17,
    # and the trial's flat timing missed hold by 3.1 ps at l2_fill_valid with the flow's
    # 10 ps margin alone.
    set_input_delay {*}$core_outside -min -15 [concat $lsu_in $l2_in]

    # The flow has the functional clocks only, so it bounds the test pins
    # and chain ends by eight core cycles, as the 10 ns shift period allows.
    # Naming the pins puts these ahead of the bounds between clocks below.
    set_max_delay [expr {8 * $core_period}] -from [concat $test_in $core_scan_in $fabric_scan_in]
    set_max_delay [expr {8 * $core_period}] -to [concat $core_scan_out $fabric_scan_out]
  } else {
    # Chain data moves only while scan_en is high, which the shift mode
    # times, so the scan ports are left out of these modes.
    set_false_path -from [concat $core_scan_in $fabric_scan_in]
    set_false_path -to [concat $core_scan_out $fabric_scan_out]
  }
}

# Reset pins
# Each reset pin is asynchronous to its clock and enters a synchronizer, or
# in test mode reaches the registers directly, so it is bounded by its
# domain's period instead of a port budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]
set_max_delay $jtag_period -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# Clock domain crossings
# Configuration and BIST requests cross from the fabric clock by handshake
# with held data, so only the skew between data and request is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Configuration acknowledges and BIST status return to the fabric clock
# through synchronizers, with the result flags held while they are read.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# The TAP requests BIST through a four-phase level that the core synchronizes.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks core_clk]

# BIST acknowledge, busy and the held result flags reach the TAP through
# its synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_tck]
