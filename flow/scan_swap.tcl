# Scan flop swap

source [file join [file dirname [info script]] scan_clock.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for the scan flop of the same size and threshold.
# Flops on the clocks of SCAN_OFF_CLOCKS and the synchronizers' first
# stages keep their plain cells, because no chain may pass through them.
set off_chain_clocks [expr {[info exists ::env(SCAN_OFF_CLOCKS)] ? $::env(SCAN_OFF_CLOCKS) : ""}]
set first_stage {*.stage1*}
set swapped 0
set kept 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [string match SDFH* $master] || [string match ICG* $master]} {
    continue
  }
  set name [$inst getName]
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock in $off_chain_clocks || [string match $first_stage $name]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    lappend plain "$name ($master, $clock)"
    continue
  }
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $plain] > 0} {
  utl::error FLW 911 "Flops without a scan twin: [lrange $plain 0 9]"
}

# Open every clock gate in scan shift
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}

# Remove tie cells that no longer drive anything
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
utl::info FLW 910 "Swapped $swapped flops for scan flops, kept $kept off the chains, and tied $gates clock gates to scan_en."
