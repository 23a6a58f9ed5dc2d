# =============================================================================
# macros.tcl : macro queries and placement on the row grid
# =============================================================================

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------
proc macro_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc expect_macro_count {instances master_name count} {
  if {[llength $instances] != $count} {
    utl::error FLW 911 "expected $count instances of $master_name, found [llength $instances]"
  }
}

# Core origin, site width and row height, all in DBU
proc row_grid {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  return [list [$core xMin] [$core yMin] [$site getWidth] [$site getHeight]]
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Puts the lower-left corner of the placed outline at core offset (x, y) in
# microns, rounded up to the site and row grid, and fixes the macro there.
proc place_macro_on_grid {inst x y orient} {
  if {$orient ni {R0 MY MX R180}} {
    utl::error FLW 912 "[$inst getName]: orientation $orient would turn the M4 supply pins"
  }
  lassign [row_grid] core_x core_y site_width row_height
  set grid_x [expr {$core_x + int(ceil(double([to_dbu $x]) / $site_width)) * $site_width}]
  set grid_y [expr {$core_y + int(ceil(double([to_dbu $y]) / $row_height)) * $row_height}]

  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {$grid_x - [$box xMin]}] [expr {$grid_y - [$box yMin]}]

  # The 24 nm M4 pins have no access off the track grid (DRT-0255), so the
  # macro moves down by less than one track to put them on it.
  set shift [track_offset_of_pins $inst M4]
  if {$shift != 0} {
    lassign [$inst getLocation] location_x location_y
    $inst setLocation $location_x [expr {$location_y - $shift}]
    set grid_y [expr {$grid_y - $shift}]
  }
  $inst setPlacementStatus FIRM
  return [list [to_microns $grid_x] [to_microns $grid_y]]
}

# Distance (DBU) of the macro's signal pins above the nearest track below,
# on a horizontal layer; an error if the pins disagree
proc track_offset_of_pins {inst layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {$grid eq "NULL" || [$grid getNumGridPatternsY] == 0} {
    utl::error FLW 915 "no $layer_name tracks to put the macro pins on"
  }
  lassign [$grid getGridPatternY 0] origin count step
  set offsets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set on_layer 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          set on_layer 1
        }
      }
    }
    if {!$on_layer} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend offsets [expr {($y - $origin) % $step}]
    }
  }
  set offsets [lsort -unique -integer $offsets]
  if {[llength $offsets] > 1} {
    utl::error FLW 916 "[$inst getName]: pins at [llength $offsets] offsets from the $layer_name tracks: $offsets"
  }
  return [expr {$offsets eq "" ? 0 : [lindex $offsets 0]}]
}

# Facing pairs from west to east: an MY macro with its pins on its east edge,
# the channel, an R0 macro with its pins on its west edge. Pairs stand back to
# back. Returns the core offset just east of the last macro.
proc place_facing_pairs {instances x y channel} {
  foreach {west east} $instances {
    set width [to_microns [[$west getMaster] getWidth]]
    lassign [place_macro_on_grid $west $x $y MY] west_x
    lassign [place_macro_on_grid $east [expr {$west_x + $width + $channel}] $y R0] east_x
    set x [expr {$east_x + [to_microns [[$east getMaster] getWidth]]}]
  }
  return $x
}

# Highest row-grid offset at which a macro of this height still fits under
# offset top (microns); without top, under the core's top edge
proc flush_below {height {top ""}} {
  lassign [row_grid] core_x core_y site_width row_height
  if {$top eq ""} {
    set top [to_microns [[[ord::get_db_block] getCoreArea] dy]]
  }
  set space [expr {[to_dbu $top] - [to_dbu $height]}]
  return [to_microns [expr {($space / $row_height) * $row_height}]]
}

# -----------------------------------------------------------------------------
# Cleanup
# -----------------------------------------------------------------------------
# The row cut leaves short row islands in the logic columns that reach under
# the edges of abutting macros. Each row that comes within the halo of a macro
# goes, with the cells in it.
proc remove_rows_near_macros {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set halo_x [expr {int($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set halo_y [expr {int($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
  }
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        foreach inst [$block getInsts] {
          set cell [$inst getBBox]
          if {[$inst getPlacementStatus] ne "NONE" && [[$inst getMaster] getType] ne "BLOCK"
              && [$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax]
              && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
            odb::dbInst_destroy $inst
          }
        }
        odb::dbRow_destroy $row
        incr removed
        break
      }
    }
  }
  utl::info FLW 914 "$removed rows within the macro halo removed"
}

# Back-to-back macros stand less than a site apart, and the row cut leaves a
# sliver there whose tap lands inside a macro. Such taps are removed.
proc remove_cells_under_macros {} {
  set block  [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros [$inst getBBox]
    }
  }
  set removed  0
  set unplaced 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      if {[$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax]
          && [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
        # Taps go; a logic cell, such as a tie cell that the tie repair put
        # at a macro pin, is left for the placer.
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
          odb::dbInst_destroy $inst
          incr removed
        } else {
          $inst setPlacementStatus NONE
          incr unplaced
        }
        break
      }
    }
  }
  utl::info FLW 913 "$removed taps under macros removed, $unplaced cells under macros left for the placer"
}
