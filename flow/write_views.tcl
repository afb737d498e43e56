# Partition views of one corner

set corner $::env(VIEW_CORNER)
set stage [scan [file tail $::env(VIEW_DB)] %d]

read_db $::env(VIEW_DB)

# Corner libraries, SRAMs last
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  typ { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { error "No libraries for corner $corner." }
}
foreach library $libraries {
  read_liberty $library
}

# Constraints, with the tree's latency once the clock is built
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# Clear any source latency, which the model would add to every arc
set_clock_latency -source 0 [all_clocks]

# Parasitics of the stage
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage >= 5} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# Worst paths and the timing model
report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "Wrote the $corner timing view of [file tail $::env(VIEW_DB)]."

# Abstract of the partition
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "Wrote the abstract of [file tail $::env(VIEW_DB)]."
}
