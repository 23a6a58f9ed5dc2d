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
      # The vis_ pins have their own window (grd_vis_window)
      if {[string match vis_* [get_full_name $start]]} continue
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


# Hold misses into the FIFO macro's inputs. In run 16's narrowed top the
# stock repair at global route left u_input.push_data[34] into wdata_in[34]
# with its 10 ps margin, and routing took 12 ps of it (-2.4 ps at FF); the
# routed ECO only swaps thresholds, and the launching register was RVT
# already. Each macro input under margin ps of hold slack gets a delay cell
# beside its pin per round, while the pin keeps setup_floor ps of setup.
proc grd_macro_hold_fix {margin rounds cell_name setup_floor pattern} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    error "GRD: no master $cell_name"
  }
  set added 0
  set serial 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint]
    }
    set chosen {}
    foreach end $ends {
      if {[sta::Pin_is_top_level_port $end]} continue
      set term [sta::sta_to_db_pin $end]
      if {$term eq "NULL" || $term eq ""} continue
      set inst [$term getInst]
      if {![[$inst getMaster] isBlock] || ![string match $pattern [[$inst getMaster] getName]]} continue
      if {[get_property $end slack_max] < $setup_floor} continue
      lappend chosen $term
    }
    if {[llength $chosen] == 0} break
    foreach term $chosen {
      set old_net [$term getNet]
      if {$old_net eq "NULL"} continue
      set name    [grd_hold_name macro_hold_${round} serial]
      set delay   [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block "net_$name"]
      foreach pin [$delay getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
          grd_supply_connect $pin $type
        } elseif {[$pin isOutputSignal]} {
          $pin connect $new_net
        } else {
          $pin connect $old_net
        }
      }
      $term disconnect
      $term connect $new_net
      lassign [$term getAvgXY] found x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      $delay setDoNotTouch 1
      incr added
    }
    puts "GRD: macro hold round $round, [llength $chosen] delay cells"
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
    if {[regexp {^(port_hold|block_hold|vis_hold|macro_hold)_} [$inst getName]] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      incr released
    }
  }
  puts "GRD: dont-touch released on $released hold cells"
  return $released
}

# ----------------------------------------------------------------------------
# The vis_ pin window, timed as sign-off times it
# ----------------------------------------------------------------------------
# The vis_ budgets leave a narrow window at the pin registers: setup at the
# slow corner plus hold at the fast one came to 40 to 57 ps a bit after the
# tree in run 15 (the 330 ps inside the period less uncertainty, setup and
# hold time, derate on both clock paths, and the part of each cell's delay
# that grows from the fast corner to the slow one). Run 14 missed it at both
# ends: the flow's rounds read both corners in one session, where the ports'
# reference register is the one nearest the mean at both corners, while
# sign-off reads one corner a session and takes the register nearest that
# corner's mean. Here each vis_ path's slacks are shifted by the difference
# between the two references' arrivals at each corner (checked against
# sign-off's own figures on run 14's final data: within 1 ps on all 65
# inputs at both corners), and each register input under the target gets
# the delay cell size that gives it the best worst slack, each size tried
# and timed; cells go in or come out where no size is enough.

# The reference register of the ports in this session: the reference pin of
# vis_valid's input delay, as the session's constraints hold it.
proc grd_session_reference {} {
  set file [file join $::env(OBJECTS_DIR) grd_reference.sdc]
  write_sdc -no_timestamp $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  file delete $file
  if {![regexp {set_input_delay \S+ -clock \[get_clocks \{clk\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{vis_valid\}\]} $text -> pin]} {
    error "GRD: vis_valid has no input delay with a reference pin in this session"
  }
  return [get_pins $pin]
}

# Early and late arrival (ps) of clk's rising edge at a register clock pin,
# at one corner
proc grd_ref_arrival {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::edges $vertex rise $side]
  set key [list clk $corner rise]
  if {![dict exists $found $key]} {
    error "GRD: no $side arrival of clk at [get_full_name $pin] at corner $corner"
  }
  return [sta::time_sta_ui [dict get $found $key]]
}

# {corner {early late}}: how much later sign-off's reference register is
# clocked than this session's, at each corner
proc grd_reference_shift {} {
  if {[info commands ::clock_arrival::measure] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set session [grd_session_reference]
  lassign [::clock_arrival::measure clk] name pins means
  set shift [dict create]
  dict for {corner mean} $means {
    set best ""
    set best_off 0
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising clk $corner]} continue
      set off [expr {abs([dict get $rising clk $corner] - $mean)}]
      if {$best eq "" || $off < $best_off} {
        set best $pin
        set best_off $off
      }
    }
    if {$best eq ""} {
      error "GRD: no register for the reference at corner $corner"
    }
    set early [expr {[grd_ref_arrival $best $corner min] - [grd_ref_arrival $session $corner min]}]
    set late  [expr {[grd_ref_arrival $best $corner max] - [grd_ref_arrival $session $corner max]}]
    puts [format "GRD: corner %s: sign-off reference %s, %.1f ps early / %.1f ps late against %s" \
      $corner [get_full_name $best] $early $late [get_full_name $session]]
    dict set shift $corner [list $early $late]
  }
  return $shift
}

# {endpoint {corner {setup hold}}} for the vis_ input paths, in ps, as
# sign-off reads them
proc grd_vis_slacks {shift} {
  set ports [get_ports {vis_valid vis_data[*]}]
  set slacks [dict create]
  dict for {corner offsets} $shift {
    lassign $offsets early late
    foreach {side index adjust} [list max 0 [expr {-$late}] min 1 $early] {
      foreach path [find_timing_paths -from $ports -path_delay $side -corner $corner \
                      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e6] {
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists $slacks $end $corner]} {
          dict set slacks $end $corner {{} {}}
        }
        set pair [dict get $slacks $end $corner]
        lset pair $index [expr {[get_property $path slack] + $adjust}]
        dict set slacks $end $corner $pair
      }
    }
  }
  if {[dict size $slacks] != 65} {
    error "GRD: [dict size $slacks] vis_ input endpoints timed, 65 expected"
  }
  return $slacks
}

# The worst of setup and hold over the corners, and its parts
proc grd_vis_worst {corners} {
  set setup 1e9
  set hold  1e9
  dict for {corner pair} $corners {
    lassign $pair s h
    if {$s eq "" || $h eq ""} {
      error "GRD: a vis_ endpoint lacks a setup or hold path at corner $corner"
    }
    set setup [expr {min($setup, $s)}]
    set hold  [expr {min($hold, $h)}]
  }
  return [list $setup $hold]
}

# Worst setup and hold of one vis_ register input over the corners, as
# sign-off reads them
proc grd_vis_endpoint {shift pin} {
  set ports [get_ports {vis_valid vis_data[*]}]
  set setup 1e9
  set hold  1e9
  dict for {corner offsets} $shift {
    lassign $offsets early late
    foreach {side adjust} [list max [expr {-$late}] min $early] {
      set paths [find_timing_paths -from $ports -to $pin -path_delay $side -corner $corner \
                   -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] != 1} {
        error "GRD: no $side path to [get_full_name $pin] at corner $corner"
      }
      set slack [expr {[get_property [lindex $paths 0] slack] + $adjust}]
      if {$side eq "max"} {
        set setup [expr {min($setup, $slack)}]
      } else {
        set hold [expr {min($hold, $slack)}]
      }
    }
  }
  return [list $setup $hold]
}

# The delay cell in front of a register input that this flow put there, or ""
proc grd_vis_delay_cell {term} {
  set net [$term getNet]
  if {$net eq "NULL"} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  if {![regexp {^(grd_vis_delay_|vis_hold_)} [$inst getName]]} { return "" }
  return $inst
}

# Another master for a cell; a swap drops the estimated parasitics of the
# cell's nets, which are estimated again
proc grd_vis_swap {cell name} {
  $cell swapMaster [[ord::get_db] findMaster $name]
  foreach terminal {A Y} {
    est::estimate_parasitic_net [get_nets -of_objects [get_pins "[$cell getName]/$terminal"]]
  }
}

# Delay cells from the fastest to the slowest
set ::grd_vis_masters {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R
                       HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The delay cells in front of a register input, nearest first: the pin's
# delay cell and, where a round added one, a second
proc grd_vis_delay_chain {term} {
  set chain {}
  set cell [grd_vis_delay_cell $term]
  while {$cell ne "" && [llength $chain] < 2} {
    lappend chain $cell
    set cell [grd_vis_delay_cell [$cell findITerm A]]
  }
  return $chain
}

# Every combination of masters for a chain of cells
proc grd_vis_master_sets {count} {
  if {$count == 0} { return [list {}] }
  set sets {}
  foreach rest [grd_vis_master_sets [expr {$count - 1}]] {
    foreach name $::grd_vis_masters {
      lappend sets [linsert $rest 0 $name]
    }
  }
  return $sets
}

# A delay cell of master in front of a register input
proc grd_vis_add_cell {term master name} {
  set block [ord::get_db_block]
  set old_net [$term getNet]
  # The register may sit on the kept wire itself
  set kept_net [$old_net isDoNotTouch]
  $old_net setDoNotTouch 0
  set delay   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set new_net [odb::dbNet_create $block "net_$name"]
  foreach iterm [$delay getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      grd_supply_connect $iterm $type
      continue
    }
    if {[$iterm isOutputSignal]} {
      $iterm connect $new_net
    } else {
      $iterm connect $old_net
    }
  }
  $term disconnect
  $term connect $new_net
  $old_net setDoNotTouch $kept_net
  $delay setLocation {*}[[$term getInst] getLocation]
  $delay setPlacementStatus PLACED
}

# The delay cell nearest a register input comes out
proc grd_vis_remove_cell {term} {
  set cell [grd_vis_delay_cell $term]
  set input_net  [[$cell findITerm A] getNet]
  set output_net [$term getNet]
  set kept_net [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
  $term disconnect
  $term connect $input_net
  $cell setDoNotTouch 0
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output_net
  $input_net setDoNotTouch $kept_net
}

# Masters for the chain in front of a register input, nearest first
proc grd_vis_set_masters {term names} {
  foreach cell [grd_vis_delay_chain $term] name $names {
    if {$cell eq "" || $name eq ""} {
      error "GRD: chain and masters differ in length at [[$term getInst] getName]"
    }
    set keep [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    if {[[$cell getMaster] getName] ne $name} {
      $cell swapMaster [[ord::get_db] findMaster $name]
    }
    $cell setDoNotTouch $keep
  }
}

# Each endpoint's sized chains so far: length -> {masters, worst slack}
set ::grd_vis_history [dict create]
set ::grd_vis_settled {}

# One round. Each vis_ register input under target ps takes, for the delay
# cells in front of it, the masters that give it the best worst slack, each
# combination tried and timed. With structure 1, where the slowest single
# cell still leaves hold short a second cell goes in front and both start
# at the fastest master, so that the next round sizes the pair; where the
# fastest masters still leave setup short, the cell nearest the register
# comes out. A chain of another length that was sized better in an earlier
# round comes back, with its masters, and the endpoint takes no further
# change of length: run 16's first rounds added a second cell and took it
# out again in turn. Returns the number of edits.
proc grd_vis_window_round {shift target round structure} {
  set slacks [grd_vis_slacks $shift]
  set swapped 0
  set added 0
  set removed 0
  set restored 0
  set worst 1e9
  set serial 0
  set fastest [lindex $::grd_vis_masters 0]
  set slowest [lindex $::grd_vis_masters end]
  dict for {end corners} $slacks {
    lassign [grd_vis_worst $corners] setup hold
    set worst [expr {min($worst, $setup, $hold)}]
    set setup [expr {$setup + $::grd_vis_setup_credit}]
    set pin   [get_pins $end]
    set term  [sta::sta_to_db_pin $pin]
    set chain [grd_vis_delay_chain $term]
    set best_set {}
    foreach cell $chain {
      lappend best_set [[$cell getMaster] getName]
    }
    set best_score [expr {min($setup, $hold)}]
    if {$best_score < $target && [llength $chain] > 0} {
      set kept {}
      foreach cell $chain {
        lappend kept [$cell isDoNotTouch]
        $cell setDoNotTouch 0
      }
      set original $best_set
      set best_score -1e9
      foreach names [grd_vis_master_sets [llength $chain]] {
        foreach cell $chain name $names {
          if {[[$cell getMaster] getName] ne $name} {
            grd_vis_swap $cell $name
          }
        }
        lassign [grd_vis_endpoint $shift $pin] s h
        set s [expr {$s + $::grd_vis_setup_credit}]
        if {min($s, $h) > $best_score + 0.5} {
          set best_score [expr {min($s, $h)}]
          set best_set $names
          set best_pair [list $s $h]
        }
      }
      foreach cell $chain name $best_set keep $kept {
        if {[[$cell getMaster] getName] ne $name} {
          grd_vis_swap $cell $name
        }
        $cell setDoNotTouch $keep
      }
      if {$best_set ne $original} {
        incr swapped
      }
      lassign $best_pair setup hold
    }
    set length [llength $chain]
    # A better chain of another length from an earlier round comes back
    set back ""
    if {[dict exists $::grd_vis_history $end]} {
      dict for {other entry} [dict get $::grd_vis_history $end] {
        lassign $entry names score
        if {$other != $length && $score > $best_score + 0.5 && ($back eq "" || $score > [lindex $back 2])} {
          set back [list $other $names $score]
        }
      }
    }
    dict set ::grd_vis_history $end $length [list $best_set $best_score]
    if {!$structure} continue
    if {$back ne ""} {
      lassign $back other names score
      while {[llength [grd_vis_delay_chain $term]] > $other} {
        grd_vis_remove_cell $term
      }
      while {[llength [grd_vis_delay_chain $term]] < $other} {
        grd_vis_add_cell $term $fastest [grd_hold_name vis_hold_$round serial]
      }
      grd_vis_set_masters $term $names
      lappend ::grd_vis_settled $end
      incr restored
      continue
    }
    if {$best_score >= $target || $end in $::grd_vis_settled} continue
    if {$hold < $setup && $length < 2 && ($length == 0 || $best_set eq [list $slowest])} {
      # Hold short with the slowest single cell: a second in front of the
      # register, both at the fastest master
      grd_vis_add_cell $term $fastest [grd_hold_name vis_hold_$round serial]
      grd_vis_set_masters $term [lrepeat [expr {$length + 1}] $fastest]
      incr added
    } elseif {$setup < $hold && $length > 0 && [lsort -unique $best_set] eq [list $fastest]} {
      # Setup short with the fastest masters: the cell nearest the
      # register comes out
      grd_vis_remove_cell $term
      incr removed
    }
  }
  puts [format "GRD: vis window round %d: worst %.1f ps as sign-off reads it before it; %d chains of another size, %d in, %d out, %d restored" \
    $round $worst $swapped $added $removed $restored]
  return [expr {$swapped + $added + $removed + $restored}]
}

# The window's figures, one line an endpoint
proc grd_vis_window_report {shift} {
  set slacks [grd_vis_slacks $shift]
  set worst_setup 1e9
  set worst_hold 1e9
  foreach end [lsort -dictionary [dict keys $slacks]] {
    set line [format "GRD: vis window %-34s" $end]
    dict for {corner pair} [dict get $slacks $end] {
      lassign $pair s h
      append line [format "  %s setup %7.1f hold %7.1f" $corner $s $h]
    }
    lassign [grd_vis_worst [dict get $slacks $end]] s h
    set worst_setup [expr {min($worst_setup, $s)}]
    set worst_hold [expr {min($worst_hold, $h)}]
    puts $line
  }
  puts [format "GRD: vis window worst setup %.1f ps, worst hold %.1f ps (sign-off's reference)" $worst_setup $worst_hold]
}

# Rounds on the placement's estimate (after the tree) or on the global
# route (route 1), each after legalization and, at global route, an
# incremental route of the changed nets.
# Setup credit (ps): each window is scored as min(setup + credit, hold), so
# that it is centred on what routing is expected to leave. Run 16 compared
# the global route's figures of the 65 vis_ register inputs with the routed
# sign-off figures: routed setup at SS came out 15.2 ps better on average
# (sd 14.3) and hold at FF 3.1 ps better (sd 11.4), and the three bits that
# missed hold after routing (-2.7 ps at most) kept 65 to 78 ps of setup. At
# the tree (placement estimate) no credit is given.
set ::grd_vis_setup_credit 0.0
proc grd_vis_window {target rounds route {credit 0.0}} {
  set ::grd_vis_setup_credit $credit
  set shift [grd_reference_shift]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$route} {
      global_route -start_incremental
    }
    # The last round only sizes, so that the window ends sized
    set edits [grd_vis_window_round $shift $target $round [expr {$round < $rounds}]]
    if {$edits > 0 && [catch { detailed_placement } message]} {
      error "GRD: detailed placement after the vis window round failed: $message"
    }
    if {$route} {
      global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_vis_window.rpt
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
    if {$edits == 0} break
  }
  grd_vis_window_report $shift
}

# ----------------------------------------------------------------------------
# Slew after the hold cells
# ----------------------------------------------------------------------------
# No electrical repair can run after the global route's incremental routes
# (EST-0104), and run 14 left two pins over the 320 ps limit after routing
# (491 and 367 ps, on wires from the FIFO read logic to the east strip). Each
# net with a load over threshold ps on the global route's estimate is
# repaired at its cause:
# - a net whose farthest load lies more than reach um from its driver gets
#   a BUFx6f along the wire, half way from the driver to its loads' centre
#   and outside the partitions and macros, which drives the loads. Run 16's
#   narrowed top ended with 462 ps at u_drain.tile_tdata[243]/D on a 220 um
#   two-pin wire from a BUFx6f: a stronger driver, or a buffer beside it,
#   does not shorten the wire.
# - otherwise a buffer or delay cell weaker than BUFx6f becomes a BUFx6f of
#   its own threshold (run 16 swapped a BUFx6f LVT for the slower RVT one),
#   and any other driver gets a BUFx6f beside it that drives the net's loads.
# - where the straight line crosses a partition or macro everywhere (run
#   17's narrowed top: 230 um two-pin wires from a BUFx6f at (244, 116) um
#   over u_lane3 to the output slice in the east strip, 470 ps after
#   routing), the buffer goes to the free spot nearest to equal distances
#   from the driver and the loads' centre, which lies in the channel that
#   the route takes round the block.
# - a strong buffer weaker than BUFx12f that drives its loads from near
#   becomes a BUFx12f of its own threshold: run 17's base top left a BUFx6f
#   driving about 60 loads over 48 um (net9217) at 326 ps after routing.
# A net that a BUFx12f or stronger already drives from near is left, and
# printed.
proc grd_slew_buffer {net loads master x y prefix} {
  set block  [ord::get_db_block]
  set name   [grd_hold_name $prefix serial_slew]
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block "net_$name"]
  foreach pin [$buffer getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      grd_supply_connect $pin $type
      continue
    }
    if {[$pin isOutputSignal]} {
      $pin connect $new_net
    } else {
      $pin connect $net
    }
  }
  foreach load $loads {
    set load_inst [$load getInst]
    set kept [$load_inst isDoNotTouch]
    $load_inst setDoNotTouch 0
    $load disconnect
    $load connect $new_net
    $load_inst setDoNotTouch $kept
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $name
}

# Whether a point (dbu) lies inside a macro or partition, with halo um
proc grd_slew_blocked {x y halo} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set h [expr {$halo * $dbu}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $h && $x < [$box xMax] + $h && $y > [$box yMin] - $h && $y < [$box yMax] + $h} {
      return 1
    }
  }
  set die [[ord::get_db_block] getCoreArea]
  if {$x < [$die xMin] + $h || $x > [$die xMax] - $h || $y < [$die yMin] + $h || $y > [$die yMax] - $h} {
    return 1
  }
  return 0
}

# The free spot (dbu) that is nearest to equal Manhattan distances from the
# driver (dx, dy) and the loads' centre (cx, cy): the grid of step um over
# their box widened by margin um, outside every macro and partition and the
# core's edge by halo um; the smallest larger distance wins, then the
# smallest sum. An empty list when no point is free.
proc grd_slew_spot {dx dy cx cy step margin halo} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set h     [expr {$halo * $dbu}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] \
                        [expr {[$box xMax] + $h}] [expr {[$box yMax] + $h}]]
  }
  set core [$block getCoreArea]
  set xlo [expr {max([$core xMin] + $h, min($dx, $cx) - $margin * $dbu)}]
  set xhi [expr {min([$core xMax] - $h, max($dx, $cx) + $margin * $dbu)}]
  set ylo [expr {max([$core yMin] + $h, min($dy, $cy) - $margin * $dbu)}]
  set yhi [expr {min([$core yMax] - $h, max($dy, $cy) + $margin * $dbu)}]
  set best ""
  for {set x $xlo} {$x <= $xhi} {set x [expr {$x + $step * $dbu}]} {
    for {set y $ylo} {$y <= $yhi} {set y [expr {$y + $step * $dbu}]} {
      set free 1
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
          set free 0
          break
        }
      }
      if {!$free} continue
      set d1 [expr {abs($x - $dx) + abs($y - $dy)}]
      set d2 [expr {abs($x - $cx) + abs($y - $cy)}]
      set key [list [expr {max($d1, $d2)}] [expr {$d1 + $d2}]]
      if {$best eq "" || [lindex $key 0] < [lindex $best 0] \
            || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
        set best [list {*}$key $x $y]
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  return [lrange $best 2 3]
}

# Signal input pins over threshold ps, counted and the worst named
proc grd_slew_report {threshold} {
  set count 0
  set worst 0.0
  set worst_pin ""
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $threshold} continue
      incr count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts [format "GRD: %d signal pins over %.0f ps of slew%s" $count $threshold \
    [expr {$count ? [format ", worst %.1f ps at %s" $worst $worst_pin] : ""}]]
  return $count
}

# Strength order of the buffers that the repair leaves as they are
set ::grd_slew_strong {BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# A net that a partition's output pin drives is taken from block_threshold
# ps on (threshold if none is given): run 23's routed base top read 336.6 ps
# at _14468_/A2 on drn_data[220], which u_lane0 drives round the kernel and
# which the global route had put at 236.3 ps. Of the pins over 200 ps at
# global route, routing raised the worst by a factor of 1.42 (base) and 1.46
# (narrowed), the median by 0.91 to 0.92.
#
# A net whose driver reaches a load more than long_um away is taken from
# long_share of its threshold on: run 24's narrowed top read 357.0 and
# 338.2 ps routed at u_drain.tile_tdata[176] and [156], on 224 um wires that
# the global route had put at 185 and 200 ps. A net whose driver has an
# input net in the same round waits for the next round, unless that net
# was left as it was: run 24's rounds re-buffered such nets each time
# (narrowed 117, 80, 79, 79 and 79 nets, 316 buffers along wires).
proc grd_slew_fix {threshold reach {block_threshold ""} {long_um 0.0} {long_share 1.0}} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set along  [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  if {$along eq "NULL"} {
    error "GRD: no master BUFx6f_ASAP7_75t_L"
  }
  if {$block_threshold eq ""} {
    set block_threshold $threshold
  }
  set nets [dict create]
  set near [dict create]
  set block_driven [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {![dict exists $block_driven [$net getName]]} {
        set first [$net getFirstOutput]
        dict set block_driven [$net getName] \
          [expr {$first ne "NULL" && [[[$first getInst] getMaster] isBlock]}]
      }
      set limit [expr {[dict get $block_driven [$net getName]] ? $block_threshold : $threshold}]
      if {$slew ne "" && $slew > $limit} {
        if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] < $slew} {
          dict set nets [$net getName] $slew
        }
      } elseif {$long_um > 0.0 && $slew ne "" && $slew > $long_share * $limit} {
        if {![dict exists $near [$net getName]] || [dict get $near [$net getName]] < $slew} {
          dict set near [$net getName] $slew
        }
      }
    }
  }

  # Long wires near the threshold
  set long_count 0
  dict for {name slew} $near {
    if {[dict exists $nets $name]} continue
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    set far 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found lx ly
      set far [expr {max($far, (abs($lx - $dx) + abs($ly - $dy)) / double($dbu))}]
    }
    if {$far <= $long_um} continue
    dict set nets $name $slew
    incr long_count
    puts [format "GRD: slew %.0f ps on %s, a load %.0f um from its driver: taken as a long wire" $slew $name $far]
  }
  set swapped 0
  set inserted 0
  set along_count 0
  set left 0
  set waited 0
  set changed_nets [dict create]
  set waits [dict create]
  set deferred {}
  foreach pass {first second} {
    set queue [expr {$pass eq "first" ? [dict keys $nets] : $deferred}]
    foreach name $queue {
      set slew [dict get $nets $name]
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        puts [format "GRD: slew %.0f ps on %s, driven by a pin: left" $slew $name]
        incr left
        continue
      }
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]

      # Driver input in the same round
      if {$pass eq "first" && ![[$inst getMaster] isBlock]} {
        set upstream {}
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
          set input_name [[$iterm getNet] getName]
          if {$input_name ne $name && [dict exists $nets $input_name]} {
            lappend upstream $input_name
          }
        }
        if {[llength $upstream]} {
          lappend deferred $name
          dict set waits $name $upstream
          continue
        }
      }
      if {$pass eq "second"} {
        set pending ""
        foreach input_name [dict get $waits $name] {
          if {[dict exists $changed_nets $input_name]} {
            set pending $input_name
          }
        }
        if {$pending ne ""} {
          puts [format "GRD: slew %.0f ps on %s: waits, its driver's input net %s changed this round" $slew $name $pending]
          incr waited
          continue
        }
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      lassign [$driver getAvgXY] found dx dy
      set far 0.0
      foreach load $loads {
        lassign [$load getAvgXY] found lx ly
        set far [expr {max($far, (abs($lx - $dx) + abs($ly - $dy)) / double($dbu))}]
      }
      set kept_net [expr {[$net isDoNotTouch] || [llength [$net getBTerms]] > 0 || [llength $loads] == 0}]
      if {!$kept_net && $far > $reach} {
        # Loads within half the reach stay on the driver
        set far_loads {}
        set cx 0.0
        set cy 0.0
        foreach load $loads {
          lassign [$load getAvgXY] found lx ly
          if {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu) <= $reach / 2.0} continue
          lappend far_loads $load
          set cx [expr {$cx + $lx}]
          set cy [expr {$cy + $ly}]
        }
        set cx [expr {$cx / [llength $far_loads]}]
        set cy [expr {$cy / [llength $far_loads]}]
        set spot ""
        foreach fraction {0.5 0.6 0.4 0.7 0.3 0.8 0.2} {
          set x [expr {$dx + $fraction * ($cx - $dx)}]
          set y [expr {$dy + $fraction * ($cy - $dy)}]
          if {![grd_slew_blocked $x $y 2.0]} {
            set spot [list $x $y $fraction]
            break
          }
        }
        if {$spot eq ""} {
          set free [grd_slew_spot $dx $dy $cx $cy 2.0 30.0 2.0]
          if {$free ne ""} {
            lassign $free x y
            set buffer [grd_slew_buffer $net $far_loads $along $x $y slew_round]
            incr along_count
            dict set changed_nets $name 1
            puts [format "GRD: slew %.0f ps on %s (farthest load %.0f um from %s): its line crosses a block, BUFx6f %s at the free spot (%.1f, %.1f) um to %d loads" \
              $slew $name $far [$inst getName] $buffer [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $far_loads]]
            continue
          }
        }
        if {$spot ne ""} {
          lassign $spot x y fraction
          set buffer [grd_slew_buffer $net $far_loads $along $x $y slew_along]
          incr along_count
          dict set changed_nets $name 1
          puts [format "GRD: slew %.0f ps on %s (farthest load %.0f um from %s): BUFx6f %s at %.1f of the way to %d loads, (%.1f, %.1f) um" \
            $slew $name $far [$inst getName] $buffer $fraction [llength $far_loads] [expr {$x / $dbu}] [expr {$y / $dbu}]]
          continue
        }
        puts [format "GRD: slew %.0f ps on %s: no free spot along its %.0f um" $slew $name $far]
      }
      set strength ""
      regexp {^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_([LRS]L?)} $master -> strength flavour
      if {$strength ne "" && $strength ni $::grd_slew_strong && ![[$inst getMaster] isBlock]} {
        set flavour_name [expr {$flavour eq "SL" ? "SL" : $flavour}]
        set strong [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$flavour_name]
        if {$strong eq "NULL"} {
          error "GRD: no master BUFx6f_ASAP7_75t_$flavour_name"
        }
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $strong
        $inst setDoNotTouch $kept
        incr swapped
        dict set changed_nets $name 1
        puts [format "GRD: slew %.0f ps on %s: %s from %s to %s" $slew $name [$inst getName] $master [$strong getName]]
        continue
      }
      if {$kept_net} {
        puts [format "GRD: slew %.0f ps on %s, a kept net or one that reaches a pin: left" $slew $name]
        incr left
        continue
      }
      set order {BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f}
      if {$strength ne "" && [lsearch $order $strength] >= 0 && $strength ne "BUFx12f" && ![[$inst getMaster] isBlock]} {
        set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavour]
        if {$strong eq "NULL"} {
          error "GRD: no master BUFx12f_ASAP7_75t_$flavour"
        }
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $strong
        $inst setDoNotTouch $kept
        incr swapped
        dict set changed_nets $name 1
        puts [format "GRD: slew %.0f ps on %s: %s from %s to %s (%d loads within %.0f um)" $slew $name [$inst getName] $master [$strong getName] [llength $loads] $far]
        continue
      }
      if {$strength ne ""} {
        puts [format "GRD: slew %.0f ps on %s, driven by %s from %.0f um: left" $slew $name $master $far]
        incr left
        continue
      }
      set buffer [grd_slew_buffer $net $loads $along $dx $dy slew_drive]
      incr inserted
      dict set changed_nets $name 1
      puts [format "GRD: slew %.0f ps on %s: BUFx6f %s beside driver %s" $slew $name $buffer [$inst getName]]
    }
  }
  puts "GRD: slew repair: [dict size $nets] nets over $threshold ps ($block_threshold ps from a partition; $long_count long wires from $long_share of it), $along_count buffers along the wire, $swapped drivers made stronger, $inserted buffers beside their drivers, $waited waiting for their driver's input, $left left"
  return [expr {$swapped + $inserted + $along_count}]
}
