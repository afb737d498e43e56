# Partition views of one corner

set corner $::env(VIEW_CORNER)
set stage [scan [file tail $::env(VIEW_DB)] %d]

# Read the stage from its database, or from its DEF where the session has no database reader
if {[file extension $::env(VIEW_DB)] eq ".def"} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(VIEW_DB)
} else {
  read_db $::env(VIEW_DB)
}

# Abstract of the partition, or the corner's libraries, SRAMs last
switch $corner {
  abstract {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "Wrote the abstract of [file tail $::env(VIEW_DB)]."
    exit
  }
  slow { set libraries $::env(SLOW_LIB_FILES) }
  typ {
    if {[info exists ::env(TYP_LIB_FILES)]} {
      set libraries $::env(TYP_LIB_FILES)
    } else {
      set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
    }
  }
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
report_net core_clk
set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

# Drop the supply pins, which a DEF gives as ports and the model then lists as signal inputs
set supplies [lmap bterm [[ord::get_db_block] getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [$bterm getName] : [continue]}
}]
set channel [open $view]
set text [read $channel]
close $channel
foreach supply $supplies {
  set text [regsub [format {\n *pin\("%s"\) \{[^\}]*\}} $supply] $text ""]
}
set channel [open $view w]
puts -nonewline $channel $text
close $channel
puts "Wrote the $corner timing view of [file tail $::env(VIEW_DB)]."
