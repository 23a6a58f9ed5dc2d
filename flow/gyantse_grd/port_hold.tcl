# ============================================================================
# port_hold.tcl : delay cells for hold misses from input pins
# ============================================================================

# repair_timing inserts nothing on the hold misses from the vis_data pins
# to their pin registers, which stand at the late end of the tree. Each such
# register input gets one delay cell per round beside its register, while its
# setup slack stays above setup_floor (a cell costs up to twice its fast-corner
# delay at the slow corner).
proc grd_port_hold_fix {margin rounds cell_name setup_floor} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    error "GRD: no master $cell_name"
  }
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # A timing query frees the path ends of the one before, so the paths
    # are read out before the setup slacks are asked for.
    set candidates {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
      lappend candidates [list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]]
    }
    set endpoints {}
    foreach candidate $candidates {
      lassign $candidate start end slack
      if {![sta::Pin_is_top_level_port $start]} continue
      if {[get_property $end slack_max] < $setup_floor} continue
      lappend endpoints $end
    }
    if {[llength $endpoints] == 0} {
      break
    }
    foreach end $endpoints {
      set term     [sta::sta_to_db_pin $end]
      set register [$term getInst]
      set old_net  [$term getNet]
      set name     "port_hold_${round}_[incr added]"
      set delay    [odb::dbInst_create $block $master $name]
      set new_net  [odb::dbNet_create $block "net_$name"]
      foreach pin [$delay getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} continue
        if {[$pin isOutputSignal]} {
          $pin connect $new_net
        } else {
          $pin connect $old_net
        }
      }
      $term disconnect
      $term connect $new_net
      $delay setLocation {*}[$register getLocation]
      $delay setPlacementStatus PLACED
    }
    puts "GRD: port hold round $round, [llength $endpoints] delay cells"
  }
  return $added
}
