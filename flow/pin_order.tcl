# Committed pin order

# Read a pin order file, one port or bus a line under the edge it goes to, and
# return each edge's pins, every bus LSB first. A file without edge lines is
# all on the south edge.
proc pin_order {path edges} {
  set order [dict create]
  foreach edge $edges {
    dict set order $edge {}
  }
  set edge south
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^edge\s+(\w+)$} $line -> edge]} {
      continue
    }
    if {![dict exists $order $edge]} {
      utl::error FLW 904 "Pin order names the $edge edge, which the flow does not place."
    }
    dict lappend order $edge $line
  }
  close $file

  # Group the signal ports by bus name
  set bits [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
      dict lappend bits $bus [list $index $name]
    } else {
      dict lappend bits $name [list 0 $name]
    }
  }

  set pins [dict create]
  dict for {edge buses} $order {
    dict set pins $edge {}
    foreach bus $buses {
      if {![dict exists $bits $bus]} {
        utl::error FLW 901 "Pin order names $bus, which the netlist lacks."
      }
      foreach bit [lsort -integer -index 0 [dict get $bits $bus]] {
        dict lappend pins $edge [lindex $bit 1]
      }
      dict unset bits $bus
    }
  }
  if {[dict size $bits] > 0} {
    utl::error FLW 902 "Pin order leaves out [dict keys $bits]."
  }
  return $pins
}
