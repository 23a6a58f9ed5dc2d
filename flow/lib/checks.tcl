# =============================================================================
# checks.tcl : placement checks for continuous integration
# =============================================================================

# Each check prints what it finds and returns the number of failures.

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------
proc check_unconstrained_endpoints {} {
  set file [file join $::env(OBJECTS_DIR) check_setup.txt]
  check_setup -verbose -unconstrained_endpoints > $file
  set stream [open $file r]
  set lines  [split [string trim [read $stream]] "\n"]
  close $stream
  set found {}
  set listing 0
  foreach line $lines {
    if {[regexp -nocase {unconstrained endpoint} $line]} {
      set listing 1
      continue
    }
    if {$listing && [regexp {^\s+(\S+)} $line -> name]} {
      lappend found $name
    } elseif {$listing} {
      set listing 0
    }
  }
  foreach name $found {
    puts "CHECK FAIL unconstrained endpoint $name"
  }
  return [llength $found]
}

# -----------------------------------------------------------------------------
# SDC names that match nothing
# -----------------------------------------------------------------------------
# Reads the constraints again with the object queries wrapped, so that every
# pattern without a match is counted, with or without the tool's warning.
proc check_sdc_names {sdc_file} {
  set ::sdc_unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::sdc_checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set result [uplevel 1 [list ::sdc_checked_QUERY {*}$args]]
      if {![llength $result] && "-quiet" ni $args} {
        lappend ::sdc_unmatched "QUERY [lindex $args end]"
      }
      return $result
    }]
  }
  set status [catch {uplevel #0 [list source $sdc_file]} message]
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_checked_$query ::$query
  }
  set failures 0
  if {$status} {
    puts "CHECK FAIL constraints stop: $message"
    incr failures
  }
  foreach entry $::sdc_unmatched {
    puts "CHECK FAIL constraint matches nothing: $entry"
    incr failures
  }
  return $failures
}

# -----------------------------------------------------------------------------
# Macro placement
# -----------------------------------------------------------------------------
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  lassign [row_grid] core_x core_y site_width row_height
  set failures 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend problems "orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "outside the core"
    }
    if {([$box xMin] - $core_x) % $site_width} {
      lappend problems "off the site grid at x [to_microns [$box xMin]]"
    }
    set track_offset [track_offset_of_pins $inst M4]
    if {$track_offset != 0} {
      lappend problems "pins $track_offset DBU off the M4 tracks"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
    foreach problem $problems {
      puts "CHECK FAIL macro $name: $problem"
      incr failures
    }
  }
  if {![llength $boxes]} {
    puts "CHECK FAIL no macro in the design"
    incr failures
  }
  return $failures
}

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------
proc check_supply_pins {} {
  set failures 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "CHECK FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr failures
      }
    }
  }
  # Cells are not on their rows until detailed placement, so the grid itself
  # is checked here; the loop above covers the cells' pins.
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      puts "CHECK FAIL grid of $net: $message"
      incr failures
    }
  }
  return $failures
}
