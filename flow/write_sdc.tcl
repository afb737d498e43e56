# Resolved constraints of one mode

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(VIEW_DB)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}

# Read the mode's constraints, with the tree's latency, and write them out with every value resolved
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT_SDC)
puts "Wrote [file tail $::env(OUT_SDC)] from [file tail $::env(MODE_SDC)]."
