# Cache bank constraints

if {![info exists bank_mode]} {
  set bank_mode func
}

# Core clock
if {$bank_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1176
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays carry twice the derate
set sram_cells [get_lib_cells {*/fakeram_32x46 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads at the top's strip
# A north-row bank's outputs cross the bank below on M7 to the strip, which the top cannot
# buffer. The straight wires carry up to 49 fF (run r16), but the router takes some round the
# M7 tracks of other nets, and five of up to 275 um broke the slew limit in a trial of run r17
# with outputs sized for 55 fF, so every output is sized for 110 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 110 [all_outputs]

# Port budgets count from the mean arrival at the bank's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Hold side of the input budget: a strip register may be clocked up to 30 ps before the bank's
# mean. Flat timing of run r15 measured 24.8 ps between the earliest strip register and the
# latest bank mean, and 5 ps is kept for the tree's change from run to run.
set strip_early 30

set in_ports [get_ports -filter "direction == input" {req_* rsp_ready l2_req_ready l2_fill_* cfg_* bist_run core_rst_n scan_en test_mode scan_in*}]
set out_ports [get_ports -filter "direction == output" {req_ready rsp_* l2_req_* l2_fill_ready bist_done bist_fail* busy lease_live scan_out*}]

if {$bank_mode eq "shift"} {
  # Scan shift at the top's test pins
  set_input_delay {*}$outside -max 2000 $in_ports
  set_input_delay {*}$outside -min [expr {-$strip_early}] $in_ports
  set_output_delay {*}$outside -max 2000 $out_ports
  set_output_delay {*}$outside -min 0 $out_ports
} else {
  # Inputs from registers in the strip, the grants from the column buffers' ready registers
  set_input_delay {*}$outside -max 700 $in_ports
  set_input_delay {*}$outside -min [expr {-$strip_early}] $in_ports

  # Outputs into registers in the strip, the valids into the column buffers
  set_output_delay {*}$outside -max 750 $out_ports
  set_output_delay {*}$outside -min 0 $out_ports
}
