# ============================================================================
# port_hold.tcl : delay cells for hold misses from input pins
# ============================================================================

# Supply pins of a cell made here. global_connect leaves dont-touch cells
# alone, and these cells carry dont-touch, so run 14's sign-off found 1,748
# supply pins of hold cells on no net.
proc grd_supply_connect {pin type} {
  set net [[ord::get_db_block] findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
  if {$net eq "NULL"} {
    error "GRD: no supply net for [[$pin getMTerm] getName]"
  }
  $pin connect $net
}

# A free instance name PREFIX_N, counting on in the caller's variable. The
# rounds after the tree and at global route both start at round 1, and a
# name that exists makes dbInst_create return NULL.
proc grd_hold_name {prefix counter} {
  upvar 1 $counter count
  set block [ord::get_db_block]
  while {1} {
    set name "${prefix}_[incr count]"
    if {[$block findInst $name] eq "NULL" && [$block findNet "net_$name"] eq "NULL"} {
      return $name
    }
  }
}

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
  set serial 0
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
      # A path from an input to an output port has no register to delay
      if {[sta::Pin_is_top_level_port $end]} continue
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
      set name     [grd_hold_name port_hold_${round} serial]
      incr added
      set delay    [odb::dbInst_create $block $master $name]
      set new_net  [odb::dbNet_create $block "net_$name"]
      foreach pin [$delay getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
          grd_supply_connect $pin $type
          continue
        }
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
      $delay setDoNotTouch 1
    }
    puts "GRD: port hold round $round, [llength $endpoints] delay cells"
  }
  return $added
}

# Hold misses launched by a partition (its outputs carry the partition's own
# clock-to-output, from its clock pin). In the second pass the stock repair
# put its delay cells after the FIFO entries' input multiplexers, on the
# arbiter's setup paths, and in the third it gave up (RSZ-0064): the
# partitions' outputs into the entries missed hold by up to 101 ps after
# routing. Here a delay cell goes right after the partition's output pin and
# drives all its loads, so it delays only what that pin launches, while the
# pin keeps setup_floor ps of setup slack. A deficit over big_deficit ps
# takes big_cell, others cell_name; one cell per pin and round.
proc grd_block_hold_fix {margin rounds cell_name big_cell big_deficit setup_floor} {
  set block        [ord::get_db_block]
  set reach_limit  15.0
  set drive_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  foreach name [list $cell_name $big_cell BUFx4_ASAP7_75t_R] {
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
      error "GRD: no master $name"
    }
  }
  set added 0
  set serial 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # Block output pins on failing paths, with their worst hold slack
    set pins [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[sta::Pin_is_top_level_port $pin]} break
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL" || $term eq ""} continue
        if {![[[$term getInst] getMaster] isBlock]} continue
        if {![$term isOutputSignal]} continue
        set key [get_full_name $pin]
        if {![dict exists $pins $key] || [lindex [dict get $pins $key] 0] > $slack} {
          dict set pins $key [list $slack $pin]
        }
        break
      }
    }
    set chosen {}
    dict for {key value} $pins {
      lassign $value slack pin
      if {[get_property $pin slack_max] < $setup_floor} continue
      lappend chosen [list $pin $slack]
    }
    if {[llength $chosen] == 0} {
      break
    }
    foreach item $chosen {
      lassign $item pin slack
      set term    [sta::sta_to_db_pin $pin]
      if {$term eq "NULL" || $term eq ""} continue
      set old_net [$term getNet]
      if {$old_net eq "NULL"} continue
      set loads   {}
      foreach load [$old_net getITerms] {
        if {$load ne $term && [$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] == 0 || [llength [$old_net getBTerms]] > 0} continue
      set deficit [expr {$margin - $slack}]
      set master  [[ord::get_db] findMaster [expr {$deficit > $big_deficit ? $big_cell : $cell_name}]]
      set name    [grd_hold_name block_hold_${round} serial]
      incr added
      set delay   [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block "net_$name"]
      foreach pin [$delay getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
          grd_supply_connect $pin $type
          continue
        }
        if {[$pin isOutputSignal]} {
          $pin connect $new_net
        } else {
          $pin connect $old_net
        }
      }
      # A hold cell of an earlier round is kept from the repairs by
      # dont-touch, which also bars disconnecting it here.
      foreach load $loads {
        set load_inst [$load getInst]
        set kept [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch 0
        $load disconnect
        $load connect $new_net
        $load_inst setDoNotTouch $kept
      }
      lassign [$term getAvgXY] found x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      $delay setDoNotTouch 1

      # An HB cell cannot drive a long net: the fourth pass left 143 slew
      # and 5 capacitance misses behind them. Past reach_limit um of load
      # spread, or more than two loads, a buffer beside the cell drives them.
      set xs [list $x]
      set ys [list $y]
      foreach load $loads {
        lassign [$load getAvgXY] found load_x load_y
        lappend xs $load_x
        lappend ys $load_y
      }
      set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) \
                        / double([$block getDbUnitsPerMicron])}]
      if {$spread > $reach_limit || [llength $loads] > 2} {
        set drive     [odb::dbInst_create $block $drive_master "${name}_drive"]
        set drive_net [odb::dbNet_create $block "net_${name}_drive"]
        foreach pin [$drive getITerms] {
          set type [[$pin getMTerm] getSigType]
          if {$type eq "POWER" || $type eq "GROUND"} {
          grd_supply_connect $pin $type
          continue
        }
          if {[$pin isOutputSignal]} {
            $pin connect $drive_net
          } else {
            $pin connect $new_net
          }
        }
        foreach load $loads {
          set load_inst [$load getInst]
          set kept [$load_inst isDoNotTouch]
          $load_inst setDoNotTouch 0
          $load disconnect
          $load connect $drive_net
          $load_inst setDoNotTouch $kept
        }
        $drive setLocation $x $y
        $drive setPlacementStatus PLACED
        $drive setDoNotTouch 1
      }
    }
    puts "GRD: block hold round $round, [llength $chosen] delay cells"
  }
  return $added
}


# Hold cells of these procedures carry dont-touch while later rounds run. The
# stock repair at the next stage must not meet them: with every load of a
# driver kept, its hold repair stops (RSZ-3009, insert_buffer on a vis_ input
# buffer whose only load was a kept delay cell, run 14). Released, the repair
# may resize or remove them, and the next stage's own rounds run again.
proc grd_release_hold_cells {} {
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(port_hold|block_hold)_} [$inst getName]] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      incr released
    }
  }
  puts "GRD: dont-touch released on $released hold cells"
  return $released
}
