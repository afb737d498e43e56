# Partition synthesis

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set rtl_files $::env(SYNTH_RTL)
set sdc_file $::env(SYNTH_SDC)

# Libraries at the slow corner, standard cells ahead of the macros
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Modules that keep their borders, for fences that find their cells by instance name
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

# Sources
read_rtl -top $top -unit_per_file {*}$rtl_files

# Name the reset so that its registers are told from the data path
if {$::env(SYNTH_RESET) ne ""} {
  set_reset_inputs $::env(SYNTH_RESET)
}

# Keep every register by its RTL name so that sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register-group clock gates from load enables, down to single bits, to keep nine flops in ten behind a gate
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 1

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_self_check
write_hints $out_dir/hints
write_netlist $out_dir/synth.v
