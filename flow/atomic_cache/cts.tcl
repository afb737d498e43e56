# Top clock tree settings

# Load the shared clock wire settings
source [file join [file dirname [info script]] .. clock_tree.tcl]

# The layout tool's commands that this script calls under the flow's names
source $::env(LAYOUT_COMMANDS)

# Release the strip's fences, which have served placement
# Clock and repair buffers join no fence, so legalization would push every one that lands inside
# a fence out to its edge.
set block [ord::get_db_block]
set released [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 1051 "Released $released placement fences ahead of the clock tree."

# Find the bank gates from the banks' clock pins, and the block gate that feeds them
set dbu [$block getDbUnitsPerMicron]
set bank_gates {}
set block_gate ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cache_bank"} {
    continue
  }
  set pin [$inst findITerm core_clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 1054 "The clock pin of [$inst getName] is driven by [$gate getName], not a clock gate."
  }
  lappend bank_gates [list $gate [$pin getBBox] $inst]
  set feed [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$feed eq "NULL" || ($block_gate ne "" && [$feed getInst] ne $block_gate)} {
    utl::error FLW 1055 "The bank gates are not all fed from one block gate."
  }
  set block_gate [$feed getInst]
}
if {[llength $bank_gates] != 8} {
  utl::error FLW 1053 "Found [llength $bank_gates] bank clock gates, not 8."
}

# Put the block gate, the tree's root, in the middle of the strip at the die's centre
# Each bank gate goes to the strip's north edge under its bank's clock pin, the north row's a few
# sites east of the south row's, so that the tree reaches every bank pin from a tap in the strip.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_top [expr {round($::env(STRIP_HEIGHT) * $dbu)}]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
$block_gate setLocation [expr {$die_centre - [[$block_gate getMaster] getWidth] / 2}] [expr {$strip_top / 2}]
$block_gate setPlacementStatus PLACED
foreach entry $bank_gates {
  lassign $entry gate box
  set x [expr {[$box xCenter] - [[$gate getMaster] getWidth] / 2}]
  if {[$box yMin] > $strip_top + $row_height} {
    incr x [expr {4 * $dbu}]
  }
  $gate setLocation $x [expr {$strip_top - 3 * $row_height}]
  $gate setPlacementStatus PLACED
}

# Bring each gate's enable register beside it, with the buffers and inverters on the enable
# The gate is clocked early in the tree, so a long enable wire from the control unit would be
# timed against that early edge.
set moved_enables 0
foreach gate [concat [list $block_gate] [lmap entry $bank_gates {lindex $entry 0}]] {
  set net [[$gate findITerm ENA] getNet]
  set chain {}
  set register ""
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    lappend chain $driver
    if {[string match *DF* $master]} {
      set register $driver
      break
    }
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$register eq ""} {
    utl::warn FLW 1058 "The enable of [$gate getName] comes from no register through buffers and inverters alone."
    continue
  }
  lassign [$gate getLocation] x y
  foreach inst $chain {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr moved_enables
}

# Drive each bank's clock pin from a strong buffer at the strip's north edge below it
# A north-row pin lies 120 um up, across the south-row bank, where no cell can stand. Its wire is kept
# to M6 and M7 over that bank, whose resistance is under two thirds of M5's.
set pin_buffers {}
foreach entry $bank_gates {
  lassign $entry gate box bank
  set pin [sta::find_pin "[$bank getName]/core_clk"]
  set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double($strip_top - 2 * $row_height) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $::env(BANK_CLOCK_BUFFER) -load_pins $pin -location $location \
    -buffer_name bank_clkbuf -net_name bank_clknet]
  set_dont_touch $buffer
  lappend pin_buffers $buffer
  set net [[$bank findITerm core_clk] getNet]
  if {[$box yMin] > $strip_top + $row_height} {
    flow_keep_net_layers M6-M7 [sta::find_net [$net getName]]
  }
}
detailed_placement

# Hold the gates where they are, since the tree builder would move each toward its loads
$block_gate setPlacementStatus FIRM
foreach entry $bank_gates {
  [lindex $entry 0] setPlacementStatus FIRM
}
utl::info FLW 1056 "Placed the block gate at the centre of the strip, 8 bank gates and pin buffers under their banks' clock pins and $moved_enables enable registers beside their gates."

# Move each scan-out driver beside its port
source [file join [file dirname [info script]] .. scan_out_drivers.tcl]
