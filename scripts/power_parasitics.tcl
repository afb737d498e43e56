# Parasitics of one level for the power runs

foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_DB)
puts "Read $::env(POWER_DB)"

# Wire RC of the platform
source $::env(POWER_RC)

# Estimate from placement, or extract the routed wires with the flow's rules
if {$::env(POWER_PARASITICS) eq "placement"} {
  estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(POWER_RULES)
  write_spef $::env(POWER_SPEF)
}

if {![file exists $::env(POWER_SPEF)] || [file size $::env(POWER_SPEF)] == 0} {
  puts "POWER_ERROR no SPEF written to $::env(POWER_SPEF)"
  exit 1
}
puts "Wrote $::env(POWER_SPEF)"
