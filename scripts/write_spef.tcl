# Parasitics of a layout

foreach name {SPEF_LEFS SPEF_LIBS SPEF_DEF SPEF_RC SPEF_RULES SPEF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "write_spef: $name is not set"
    exit 1
  }
}

# Read the layout, with Liberty for the units of the layer settings
foreach lef $::env(SPEF_LEFS) {
  read_lef $lef
}
foreach lib $::env(SPEF_LIBS) {
  read_liberty $lib
}
read_def $::env(SPEF_DEF)

# Extract with the flow's layer resistances and the kit's extraction rules, or estimate an unrouted layout
# from its placement with the flow's wire settings
source $::env(SPEF_RC)
if {[info exists ::env(SPEF_ESTIMATE)] && $::env(SPEF_ESTIMATE)} {
  source [file join [file dirname [info script]] .. flow clock_tree.tcl]
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(SPEF_RULES)
  write_spef $::env(SPEF_OUT)
}
puts "Wrote $::env(SPEF_OUT)"
