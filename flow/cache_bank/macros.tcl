# Bank macro placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)
set density $::env(PLACE_DENSITY)

proc bank_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 921 "Found [llength $found] instances of $master named $pattern, not $count."
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc pins_on_west {master} {
  set west 0
  set east 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$mterm getBBox] xMin] < [$master getWidth] / 2} {
      incr west
    } else {
      incr east
    }
  }
  return [expr {$west > $east}]
}

# Depth of the strip beside the pin edge that holds five hold buffers for each input
proc buffer_depth {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
  set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set edge [expr {double([$master getHeight]) / $dbu}]
  return [expr {5 * $inputs * $buffer_area / ($::env(PLACE_DENSITY) * $edge)}]
}

proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc place {inst x y pins_east} {
  set orient [expr {[pins_on_west [$inst getMaster]] == $pins_east ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}

set tag_rams [bank_macros fakeram_32x46 *u_tag_ram* 4]
set data_rams [bank_macros fakeram_256x128 *u_data_ram* 2]
set pending_ram [bank_macros fakeregfile_64x64 *u_pending_ram* 1]

set tag_master [[lindex $tag_rams 0] getMaster]
set data_master [[lindex $data_rams 0] getMaster]
set pending_master [$pending_ram getMaster]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set pending_width [expr {double([$pending_master getWidth]) / $dbu}]
set tag_depth [buffer_depth $tag_master]
set pending_depth [buffer_depth $pending_master]

# Put every macro's y on a multiple of 2.16 um, where the rows and the M4 tracks meet, because
# the SRAM pins sit 60 nm (108 nm on the register file) above the macro's origin and the router
# refuses pins that lie on no track
set macro_y_step 2.16

# Data arrays on the west and east edges, flush with the core's top, pins inward
set data_y [snap [expr {$core_uy - $data_height}] 0 $macro_y_step]
place [lindex $data_rams 0] $core_lx $data_y 1
set east_x [snap [expr {$core_ux - $data_width}] $core_lx $site_width]
place [lindex $data_rams 1] $east_x $data_y 0

# Room under the tag row for a register and a buffer behind each pin, two pin tracks wide, and no less
# than 10 um for the logic between the pin registers and the SRAM inputs
set flop [$db findMaster SDFHx1_ASAP7_75t_R]
set buffer [$db findMaster $::env(HOLD_BUF_CELL)]
set port_area [expr {(double([$flop getWidth]) * [$flop getHeight] + [$buffer getWidth] * [$buffer getHeight]) / $dbu / $dbu}]
set pin_pitch [expr {2.0 * [[[ord::get_db_tech] findLayer $::env(PIN_LAYER)] getPitch] / $dbu}]
set strip [expr {max(10.0, $port_area / ($density * $pin_pitch))}]
set centre_y [snap [expr {$core_ly + $strip}] 0 $macro_y_step]

# Pending table and two facing pairs of tag ways, centred above the input logic
set pending_gap [expr {$pending_depth + 2 * $halo}]
set pair_gap [expr {2 * $tag_depth + 2 * $halo}]
set back_gap [expr {2 * $halo + 2.0}]
set row_width [expr {$pending_width + $pending_gap + 2 * (2 * $tag_width + $pair_gap) + $back_gap}]
set x [snap [expr {($core_lx + $core_ux - $row_width) / 2}] $core_lx $site_width]
place $pending_ram $x $centre_y 1
set x [snap [expr {$x + $pending_width + $pending_gap + $site_width}] $core_lx $site_width]
foreach {west east} $tag_rams {
  place $west $x $centre_y 1
  set x [snap [expr {$x + $tag_width + $pair_gap + $site_width}] $core_lx $site_width]
  place $east $x $centre_y 0
  set x [snap [expr {$x + $tag_width + $back_gap + $site_width}] $core_lx $site_width]
}
utl::info FLW 920 [format "Placed 7 macros: tag and pending row at y %.2f, hold buffer depth %.2f (tag) and %.2f (pending) um." $centre_y $tag_depth $pending_depth]
