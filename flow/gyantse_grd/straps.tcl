# ============================================================================
# straps.tcl : the top's strap plan, shared by the grid and the pins
# ============================================================================

# Widths, spacings, pitches and offsets (um). pdngen puts a strap's centre at
# the core origin plus the offset plus a whole number of pitches, VSS first,
# and VDD one width and one spacing after it.
set ::grd_straps {
  M5 {width 0.12  spacing 0.072 pitch 5.4  offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
  M7 {width 0.544 spacing 0.48  pitch 10.8 offset 2.0}
}

proc grd_strap {layer key} {
  return [dict get [dict get $::grd_straps $layer] $key]
}

# Spans {low high} (um, across the strap) of both straps of every pair on a
# layer between low and high, counted from the core origin on that axis.
proc grd_strap_spans {layer origin low high} {
  if {![dict exists $::grd_straps $layer]} {
    return {}
  }
  set width   [grd_strap $layer width]
  set spacing [grd_strap $layer spacing]
  set pitch   [grd_strap $layer pitch]
  set first   [expr {$origin + [grd_strap $layer offset]}]
  set spans {}
  set k [expr {int(floor(($low - $first - $pitch) / $pitch))}]
  while {1} {
    set centre [expr {$first + $k * $pitch}]
    if {$centre - $width > $high} break
    foreach shift [list 0.0 [expr {$width + $spacing}]] {
      set c [expr {$centre + $shift}]
      lappend spans [list [expr {$c - $width / 2.0}] [expr {$c + $width / 2.0}]]
    }
    incr k
  }
  return $spans
}
