# ============================================================================
# grt_guard.tcl : no global route through the inside of a partition
# ============================================================================

# The top's global route goes on with overflow (config.mk), since the edges
# at the partitions' pin rows settle in detailed routing. A route laid
# through the inside of a hard block on a layer that the block obstructs does
# not settle: in run 22's narrowed top the clock net clknet_3_7_0_pclk ran on
# M4 guides straight across the kernel (157 gcell edges of overflow, y 186.4
# um), and detailed routing held 3 shorts there through 60 iterations (79
# minutes) before the run was stopped. Any guide on M1 to M6 that reaches
# more than depth um inside a partition's outline stops the stage here,
# with the nets named. The partitions' pins sit on their edges, so guides to
# them stay within a gcell or two of the outline; only M7 crosses the
# partitions. (The FIFO macro is left out: its pins lie inside its outline,
# and routes pass over it above its own obstructions.)
source [file join [file dirname [info script]] geometry.tcl]
proc grd_guides_inside_blocks {depth} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set inset  [expr {round($depth * $dbu)}]
  set layers {M1 M2 M3 M4 M5 M6}
  set boxes  {}
  dict for {slot inst} [grd_partitions] {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
                     [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
  }
  set guides 0
  set offending [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach guide [$net getGuides] {
      incr guides
      if {[[$guide getLayer] getName] ni $layers} continue
      set g [$guide getBox]
      foreach entry $boxes {
        lassign $entry name x0 y0 x1 y1
        if {[$g xMax] > $x0 && [$g xMin] < $x1 && [$g yMax] > $y0 && [$g yMin] < $y1} {
          dict set offending [$net getName] $name
          break
        }
      }
    }
  }
  if {$guides == 0} {
    error "GRD: no global route guides in the database"
  }
  if {[dict size $offending]} {
    set lines {}
    dict for {net inst} $offending {
      lappend lines "$net over $inst"
    }
    error "GRD: [dict size $offending] nets routed through a partition below M7: [join [lrange $lines 0 19] {; }]"
  }
  puts "GRD: no global route guide below M7 reaches more than $depth um inside a partition ($guides guides)"
}
