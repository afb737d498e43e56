# Atomic cache top ECO: TAP request held by the test reset pin

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

# Find a cell that the change needs, or stop
# Names from the netlist's escaped identifiers keep a backslash before each bracket.
proc eco_find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 1071 "ECO: no cell $name in the start database."
}

# Count the cells by placement status, to compare after the change
proc eco_count_cells {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [$inst getPlacementStatus]
  }
  return $counts
}

set start_cells [llength [$block getInsts]]
utl::info FLW 1070 "ECO start: $start_cells cells, [eco_count_cells]"

# Cells and nets of the change
set sync [eco_find_inst {u_control.u_bist_seq.u_request_sync.stage1[1]$_DFF_P_}]
set sync_d [$sync findITerm D]
set request_net [$sync_d getNet]
set trst_buffer [eco_find_inst input38]
set trst_net [[$trst_buffer findITerm Y] getNet]
set trst_port [[$trst_buffer findITerm A] getNet]
if {[$trst_port getName] ne "jtag_trst_n"} {
  utl::error FLW 1072 "ECO: input38 is driven by [$trst_port getName], not jtag_trst_n."
}
utl::info FLW 1073 "ECO: request net [$request_net getName] into [$sync getName], test reset net [$trst_net getName]"

# Take out the fill, and start incremental global routing from the routed wires
remove_fillers
global_route -start_incremental

# Put an AND of the request and the test reset pin ahead of the synchronizer
set master [$db findMaster AND2x2_ASAP7_75t_R]
set gate [odb::dbInst_create $block $master eco_tap_request_hold]
set held_net [odb::dbNet_create $block eco_tap_request_held]
$sync_d disconnect
$sync_d connect $held_net
[$gate findITerm A] connect $request_net
[$gate findITerm B] connect $trst_net
[$gate findITerm Y] connect $held_net
global_connect

# Place the gate beside the synchronizer, moving no other cell
set box [$sync getBBox]
$gate setLocation [$box xMin] [$box yMin]
$gate setPlacementStatus PLACED
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $gate && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set place [$gate getLocation]
utl::info FLW 1074 "ECO: eco_tap_request_hold placed at [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}] um"

# Route the nets whose pins changed again
foreach net [list $request_net $trst_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
foreach {variable option} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
  VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args

# Stop on any violation that the router leaves
set violations 0
if {[file exists $::env(REPORTS_DIR)/eco_route_drc.rpt]} {
  set channel [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set violations [regexp -all {violation type:} [read $channel]]
  close $channel
}
if {$violations > 0} {
  utl::error FLW 1075 "ECO: detailed routing left $violations violations."
}

# Fill again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

utl::info FLW 1076 "ECO end: [llength [$block getInsts]] cells, [eco_count_cells]"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
