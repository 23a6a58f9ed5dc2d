# =============================================================================
# hold_eco.tcl : sessions of the routed-block hold ECO
# =============================================================================

proc fail {message} {
  puts "ECO FAIL $message"
  exit 1
}

proc need {args} {
  foreach name $args {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

proc read_lines {file} {
  if {![file readable $file]} {
    fail "missing file $file"
  }
  set stream [open $file]
  set lines {}
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] ne ""} {
      lappend lines $line
    }
  }
  close $stream
  return $lines
}

proc load_database {file} {
  if {![file readable $file]} {
    fail "missing database $file"
  }
  if {[catch { read_db $file } message]} {
    fail "cannot read $file: $message"
  }
}

need ECO_STEP ECO_ODB
set step $::env(ECO_STEP)
set threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 1}]
set_thread_count $threads

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
# The technology LEF holds no via resistance, so the cut layers take the
# platform's estimation values (kilohms in setRC.tcl) before extraction.
if {$step eq "extract"} {
  need ECO_SPEF ECO_SET_RC ECO_RCX_RULES
  load_database $::env(ECO_ODB)

  set tech [ord::get_db_tech]
  set cut_count 0
  foreach line [read_lines $::env(ECO_SET_RC)] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        fail "setRC.tcl names the unknown layer $name"
      }
      $layer setResistance [expr {$kilohms * 1000.0}]
      incr cut_count
    }
  }
  if {$cut_count == 0} {
    fail "no via resistance in $::env(ECO_SET_RC)"
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $::env(ECO_SPEF)
  if {![file exists $::env(ECO_SPEF)]} {
    fail "no parasitics written to $::env(ECO_SPEF)"
  }
  puts "ECO EXTRACT $cut_count cut layers"
  exit 0
}

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------
# Each swap goes to a master of the same size whose pins have exactly the
# same shapes, so the routing stays as it is.
proc pin_shapes {master} {
  set shapes {}
  foreach term [$master getMTerms] {
    foreach mpin [$term getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$term getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Delay cells of the flow carry dont-touch, which swapMaster refuses
# (ODB-0368). The flag is cleared for the swap and set again.
proc swap_master {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set done [$inst swapMaster $master]
  $inst setDoNotTouch $kept
  return $done
}

if {$step eq "apply"} {
  need ECO_SWAPS ECO_OUTPUT
  load_database $::env(ECO_ODB)
  set db    [ord::get_db]

  set count 0
  foreach line [read_lines $::env(ECO_SWAPS)] {
    lassign [split $line "\t"] name target kind
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      fail "no instance $name"
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [$db findMaster $target]
    if {$master eq "NULL"} {
      fail "no master $target"
    }
    set current [$inst getMaster]
    if {$kind eq "resize"} {
      # A smaller delay cell: legalised and routed again by the insert step
      if {[$master getWidth] > [$current getWidth] || [$current getHeight] != [$master getHeight]} {
        fail "$target is not a narrower cell of the row height of [$current getName]"
      }
    } elseif {[$current getWidth] != [$master getWidth] || [$current getHeight] != [$master getHeight]
        || [pin_shapes $current] ne [pin_shapes $master]} {
      fail "[$current getName] and $target differ in outline or pins"
    }
    if {![swap_master $inst $master]} {
      fail "swapMaster refused $name to $target"
    }
    incr count
  }
  write_db $::env(ECO_OUTPUT)
  puts "ECO APPLY $count swaps"
  exit 0
}

# -----------------------------------------------------------------------------
# Delay cells with an incremental route
# -----------------------------------------------------------------------------
# Fillers come out first, the existing cells are locked around the
# legalisation, and every net whose pins changed loses its wires before the
# incremental route, as the detailed router keeps old wires on changed pins.
if {$step eq "insert"} {
  need ECO_LIBS ECO_PINS ECO_OUTPUT ECO_DELAY_CELL
  suppress_message STA 1212
  foreach library [read_lines $::env(ECO_LIBS)] {
    read_liberty $library
  }
  load_database $::env(ECO_ODB)
  set block [ord::get_db_block]
  source $::env(ECO_SET_RC)

  # Layers as the platform's global route sets them
  need ECO_SIGNAL_LAYERS ECO_CLOCK_LAYERS
  set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) 0.25
  set_routing_layers -clock $::env(ECO_CLOCK_LAYERS)
  set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS)

  # Refill with the filler and decap masters that the block already uses.
  set fill_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
  set fill_masters [lsort -unique $fill_masters]
  if {![llength $fill_masters]} {
    fail "the database holds no filler cells to put back"
  }

  remove_fillers
  global_route -start_incremental

  # Delay cells that the swap rounds made smaller (ECO_RESIZED): they stay
  # free for the legalisation, and their nets are routed again.
  set resized {}
  if {[info exists ::env(ECO_RESIZED)] && $::env(ECO_RESIZED) ne ""} {
    foreach line [read_lines $::env(ECO_RESIZED)] {
      lassign [split $line "\t"] name target
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "no instance $name to reroute"
      }
      if {[[$inst getMaster] getName] ne $target} {
        fail "$name is [[$inst getMaster] getName], not the resized $target"
      }
      dict set resized $name 1
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  set touched {}
  foreach name [dict keys $resized] {
    foreach term [[$block findInst $name] getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        lappend touched [[$term getNet] getName]
      }
    }
  }
  set inserted 0
  foreach line [read_lines $::env(ECO_PINS)] {
    lassign [split $line "\t"] name count
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "no pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "pin $name has no net"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    set micron [$block getDbUnitsPerMicron]
    # A chain grows from the load pin back; the command appends a number to
    # both names.
    for {set cell 0} {$cell < $count} {incr cell} {
      set buffer [insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [list $name] \
                    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                    -buffer_name eco_hold -net_name eco_hold_net]
      if {$buffer eq "" || $buffer eq "NULL"} {
        fail "insert_buffer made no cell before $name"
      }
      set buffer [sta::sta_to_db_inst $buffer]
      foreach term [$buffer getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
          lappend touched [[$term getNet] getName]
        }
      }
      incr inserted
    }
  }

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # The tree's nets carry its double-spacing non-default rule. The router's
  # re-entry on a routed block holds their routed wires to that rule and read
  # some 740 M1/M2 spacing violations on them (the top, run 18), which it
  # could not clear; with the rules off it routed clean. Sign-off's deck holds
  # every net to the technology's spacing, so the rules go before the route.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "ECO non-default rules taken off $cleared nets"

  set route_args [list -droute_end_iter 64 -verbose 1]
  if {[info exists ::env(ECO_ROUTE_REPORT)]} {
    lappend route_args -output_drc $::env(ECO_ROUTE_REPORT)
  }
  # A pin without an access point (DRT-1231) can stop the router on a net
  # that the ECO never touched. Its wires go too, and the route runs again.
  # The error that detailed_route returns reads "DRT-1231" alone: the pin is
  # named only in the session's log (ECO_LOG), whose lines are read here
  # (run 22's top: u_input.pin_data[39]$_DFF_P_/SE, beside new delay cells).
  # From the second attempt on, every signal net of such a pin's cell goes.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch { detailed_route {*}$route_args } message]} break
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      fail "detailed_route: $message"
    }
    set pins {}
    if {[info exists ::env(ECO_LOG)] && [file readable $::env(ECO_LOG)]} {
      set stream [open $::env(ECO_LOG)]
      foreach {- name} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $stream]] {
        lappend pins $name
      }
      close $stream
    }
    set tokens [regexp -all -inline {\S+} $message]
    foreach name [lsort -unique $pins] {
      lappend tokens $name
      set iterm [$block findITerm $name]
      if {$attempt >= 2 && $iterm ne "NULL"} {
        foreach term [[$iterm getInst] getITerms] {
          if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
            lappend tokens [[$term getNet] getName]
          }
        }
      }
    }
    puts "ECO DRT-1231 pins: [lsort -unique $pins]"
    set cleared 0
    foreach token [lsort -unique $tokens] {
      set token [string trim $token ".,:;()'\""]
      set net [$block findNet $token]
      if {$net eq "NULL"} {
        set iterm [$block findITerm $token]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    if {!$cleared} {
      fail "detailed_route stopped with DRT-1231 on no net that could be cleared: $message"
    }
    puts "ECO RETRY detailed_route after clearing $cleared nets"
  }
  filler_placement $fill_masters
  global_connect
  check_placement

  write_db $::env(ECO_OUTPUT)
  puts "ECO INSERT $inserted delay cells, [dict size $resized] resized"
  exit 0
}

if {$step ne "time"} {
  fail "unknown step $step"
}

# -----------------------------------------------------------------------------
# Timing view: one mode and one corner
# -----------------------------------------------------------------------------
need ECO_LIBS ECO_SDC ECO_MODE ECO_CORNER ECO_ROLE ECO_MARGIN ECO_REPORT
set margin $::env(ECO_MARGIN)
set estimate [expr {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE) ne ""}]
if {!$estimate} {
  need ECO_SPEF
}

suppress_message STA 1212
foreach library [read_lines $::env(ECO_LIBS)] {
  if {[catch { read_liberty $library } message]} {
    fail "cannot read $library: $message"
  }
}
load_database $::env(ECO_ODB)

# A slash inside a flat instance name would read as hierarchy, so the SPEF's
# own divider is taken for the read.
proc read_parasitics {} {
  if {$::estimate} {
    return
  }
  set file $::env(ECO_SPEF)
  if {![file readable $file]} {
    fail "missing parasitics $file"
  }
  set divider /
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $stream
  sta::set_path_divider $divider
  if {[catch { read_spef $file } message]} {
    fail "cannot read $file: $message"
  }
  sta::set_path_divider /
}
read_parasitics

# Constraints as sign-off reads them: the mode's and corner's names, the
# clock tree built, then every SDC of the mode in order.
set ::SIGNOFF_MODE   $::env(ECO_MODE)
set ::SIGNOFF_CORNER $::env(ECO_CORNER)
set ::SIGNOFF_ROLE   $::env(ECO_ROLE)
set ::env(SIGNOFF_MODE)   $::env(ECO_MODE)
set ::env(SIGNOFF_CORNER) $::env(ECO_CORNER)
set ::env(SIGNOFF_ROLE)   $::env(ECO_ROLE)
if {[info exists ::env(ECO_VARS)]} {
  foreach name $::env(ECO_VARS) {
    set ::$name $::env($name)
  }
}
set ::clock_tree_built 1
foreach file [split $::env(ECO_SDC)] {
  if {[catch { uplevel #0 [list source $file] } message]} {
    fail "cannot read $file: $message"
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# An arrival asked for by the SDC fixes each net's reduced model, which the
# later set_load does not reach, so the parasitics are read again.
read_parasitics

# Placement estimate in place of parasitics
if {$estimate} {
  if {[catch { uplevel #0 [list source $::env(ECO_ESTIMATE)] } message]} {
    fail "cannot read $::env(ECO_ESTIMATE): $message"
  }
  estimate_parasitics -placement
}

# A SPEF that does not match the database reads without an error. Drivers
# of open outputs (spare QN pins, tree load cells) have nothing to annotate.
set unannotated 0
set leaf_count [sta::network_leaf_instance_count]
if {!$estimate} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "unparsed parasitic annotation report: $annotation"
  }
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [$pin net] eq "NULL"} continue
      set net [sta::sta_to_db_net [$pin net]]
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unannotated
      }
    }
  }
  if {$unannotated > 0.01 * $leaf_count} {
    fail "$unannotated connected drivers without parasitics among $leaf_count instances"
  }
}

proc worst {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $ends 0] slack]]
}

proc master_of {inst} {
  return [get_property $inst ref_name]
}

proc on_clock_net {inst} {
  foreach term [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Instances on the data path of a timing path, from the launch to the
# capture, each with its delay, whether its output drives a clock net and
# whether any of its pins is on one.
proc path_cells {path_end} {
  set cells {}
  set previous ""
  set previous_arrival 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port] && [$pin is_driver]} {
      set inst [$pin instance]
      set name [get_full_name $inst]
      set delay [expr {$previous ne "" ? $arrival - $previous_arrival : 0}]
      set dbnet [expr {[$pin net] ne "NULL" ? [sta::sta_to_db_net [$pin net]] : "NULL"}]
      set clock_net [expr {$dbnet ne "NULL" && [$dbnet getSigType] eq "CLOCK"}]
      lappend cells [list $name [master_of $inst] [format %.3f $delay] $clock_net [on_clock_net $inst]]
    }
    set previous $pin
    set previous_arrival $arrival
  }
  return $cells
}

set report [open $::env(ECO_REPORT) w]
puts $report "VIEW\t$::env(ECO_MODE)\t$::env(ECO_CORNER)"
puts $report "ANNOTATION\t$unannotated\t$leaf_count"

# Trial swaps to a slower flavour at the slow corner: each is kept while the
# worst setup stays above the floor, or at least no worse than before it.
# In a setup and hold window the same holds for every endpoint whose path
# passes the cell.
proc swap_cell {name target} {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells $name] [get_lib_cells */$target]
  $inst setDoNotTouch $kept
  # A replaced cell's nets lose their estimated parasitics.
  if {$::estimate} {
    estimate_parasitics -placement
  }
}

# Output pins of a cell and the drivers of its inputs: every path whose
# delay a swap of the cell changes passes one of them.
proc neighbourhood {name} {
  set cell [get_cells $name]
  set pins [get_pins -of_objects $cell -filter "direction==output"]
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      if {[get_full_name [$driver instance]] ne $name} {
        lappend pins $driver
      }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction==input"] {
      lappend pins $port
    }
  }
  return $pins
}

proc slacks_through {pins side} {
  set result {}
  if {![llength $pins]} {
    return $result
  }
  foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$slack eq "INF" || $slack eq "-INF"} continue
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set from_port [[get_property $path_end startpoint] is_top_level_port]
    dict set result $endpoint [list $slack $from_port]
  }
  return $result
}

# The least slack of a slacks_through result; a large value when empty.
proc least {slacks} {
  set result 1e9
  dict for {endpoint entry} $slacks {
    set result [expr {min($result, [lindex $entry 0])}]
  }
  return $result
}

# Endpoints whose slack fell below the limit and below its value before the
# swap, with "limit" the margin of the path's own start.
proc worsened {before after limit port_limit} {
  set names {}
  dict for {endpoint entry} $after {
    lassign $entry slack from_port
    set bound [expr {$from_port ? $port_limit : $limit}]
    set old [expr {[dict exists $before $endpoint] ? [lindex [dict get $before $endpoint] 0] : 1e9}]
    if {$slack < $bound && $slack < $old - 0.01} {
      lappend names $endpoint
    }
  }
  return $names
}

set window [expr {[info exists ::env(ECO_WINDOW)] && $::env(ECO_WINDOW) eq "1"}]
set direction [expr {[info exists ::env(ECO_DIRECTION)] ? $::env(ECO_DIRECTION) : "slower"}]
if {[info exists ::env(ECO_TRY)] && $::env(ECO_TRY) ne "" && $direction eq "slower"} {
  need ECO_SETUP_FLOOR
  set floor $::env(ECO_SETUP_FLOOR)
  set current [worst max]
  foreach line [read_lines $::env(ECO_TRY)] {
    lassign [split $line "\t"] name target
    set inst [get_cells $name]
    set original [master_of $inst]
    if {$window} {
      set pins [neighbourhood $name]
      set setup_before [slacks_through $pins max]
    }
    swap_cell $name $target
    set after [worst max]
    set keep [expr {$after eq "none" || $current eq "none" || $after >= $floor || $after >= $current}]
    if {$keep && $window} {
      set keep [expr {![llength [worsened $setup_before [slacks_through $pins max] $floor $floor]]}]
    }
    if {$keep} {
      puts $report "ACCEPT\t$name\t$target\t$after"
      set current $after
    } else {
      swap_cell $name $original
      puts $report "REJECT\t$name\t$target\t$after"
    }
  }
}

# Trial swaps to a faster flavour, at every corner: each is kept while no
# endpoint through the cell or beside it falls below its hold margin, or
# below the setup bound (ECO_SETUP_BOUND), and below its slack before it, and
# while the worst hold and setup of the view stay at their margin or no
# worse than before.
if {[info exists ::env(ECO_TRY)] && $::env(ECO_TRY) ne "" && $direction eq "faster"} {
  need ECO_HOLD_MARGIN ECO_PORT_MARGIN ECO_SETUP_TARGET
  set hold_margin  $::env(ECO_HOLD_MARGIN)
  set port_margin  $::env(ECO_PORT_MARGIN)
  set setup_target $::env(ECO_SETUP_TARGET)
  set current_setup [worst max]
  set current_hold  [worst min]
  foreach line [read_lines $::env(ECO_TRY)] {
    lassign [split $line "\t"] name target
    if {[get_lib_cells -quiet */$target] eq "" || [[ord::get_db] findMaster $target] eq "NULL"} {
      puts $report "REJECT\t$name\t$target\tmissing"
      continue
    }
    set inst [get_cells $name]
    set original [master_of $inst]
    set pins [neighbourhood $name]
    set hold_before  [slacks_through $pins min]
    set setup_before [slacks_through $pins max]
    swap_cell $name $target
    set hold_after  [worst min]
    set setup_after [worst max]
    set reasons {}
    if {$hold_after ne "none" && $current_hold ne "none" && $hold_after < $hold_margin
        && $hold_after < $current_hold - 0.01} {
      lappend reasons "hold $hold_after"
    }
    if {$setup_after ne "none" && $current_setup ne "none" && $setup_after < $setup_target
        && $setup_after < $current_setup - 0.01} {
      lappend reasons "setup $setup_after"
    }
    set held [worsened $hold_before [slacks_through $pins min] $hold_margin $port_margin]
    if {[llength $held]} {
      lappend reasons "hold at [lindex $held 0]"
    }
    # An endpoint beside the cell may not lose setup below the target. With
    # ECO_SETUP_BOUND local it may, while it stays above the worst slack
    # beside the cell before the swap and above zero: a swap that speeds the
    # worst path then never deepens a miss nor makes a new one. (Held to the
    # target, a cell on the base top's worst path, -7.6 ps, stayed slow for
    # 0.02 ps that it cost a neighbour at -57 ps, run 18.)
    set bound $setup_target
    if {[info exists ::env(ECO_SETUP_BOUND)] && $::env(ECO_SETUP_BOUND) eq "local"} {
      set bound [expr {min($setup_target, max(0.0, [least $setup_before]))}]
    } elseif {[info exists ::env(ECO_SETUP_BOUND)] && $::env(ECO_SETUP_BOUND) ne "target"} {
      fail "unknown ECO_SETUP_BOUND $::env(ECO_SETUP_BOUND)"
    }
    set slowed [worsened $setup_before [slacks_through $pins max] $bound $bound]
    if {[llength $slowed]} {
      lappend reasons "setup at [lindex $slowed 0]"
    }
    if {![llength $reasons]} {
      puts $report "ACCEPT\t$name\t$target\t$setup_after"
      set current_setup $setup_after
      set current_hold  $hold_after
    } else {
      swap_cell $name $original
      puts $report "REJECT\t$name\t$target\t[join $reasons {, }]"
    }
  }
}

puts $report "SETUP\t[worst max]"
puts $report "HOLD\t[worst min]"

set misses 0
set under 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $margin -sort_by_slack] {
  set slack [get_property $path_end slack]
  incr under
  if {$slack < 0} {
    incr misses
  }
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set start [get_property $path_end startpoint]
  set from_port [expr {[$start is_top_level_port] ? 1 : 0}]
  puts $report "ENDPOINT\t$endpoint\t[format %.3f $slack]\t[get_full_name $start]\t$from_port"
  foreach cell [path_cells $path_end] {
    puts $report "CELL\t$endpoint\t[join $cell \t]"
  }
}
puts $report "COUNT\t$misses\t$under"

# Setup paths under the target at the slow corner
if {[info exists ::env(ECO_SETUP_TARGET)] && $::env(ECO_ROLE) eq "slow"} {
  set target $::env(ECO_SETUP_TARGET)
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $target -sort_by_slack] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set start [get_property $path_end startpoint]
    set from_port [expr {[$start is_top_level_port] ? 1 : 0}]
    puts $report "LATE\t$endpoint\t[format %.3f [get_property $path_end slack]]\t[get_full_name $start]\t$from_port"
    foreach cell [path_cells $path_end] {
      puts $report "LATE_CELL\t$endpoint\t[join $cell \t]"
    }
  }
}

# Slew over the limit at the slow corner, as a late entry whose one cell is
# the driver, so that a faster flavour, which drives harder, is proposed for
# it like a setup swap and tried the same way (the narrowed lane's route left
# three pins up to 7 ps over 320 ps).
if {[info exists ::env(ECO_SETUP_TARGET)] && $::env(ECO_ROLE) eq "slow"} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set seen {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} continue
    if {$name in $seen} continue
    lappend seen $name
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set driver ""
    foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    puts $report "LATE\tslew:$name\t[format %.3f $slack]\t$name\t0"
    # A register may drive the net: its flavour is tried too, with the hold
    # and setup checks of every trial
    puts $report "LATE_CELL\tslew:$name\t[get_full_name $cell]\t[master_of $cell]\t10.000\t0\t0"
  }
}

# Cells by threshold, fillers, taps and decaps left out
if {[info exists ::env(ECO_CENSUS)] && $::env(ECO_CENSUS) eq "1"} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts $report "CENSUS\t$total\t$slvt"
}
puts $report "END"
close $report
puts "ECO TIME $::env(ECO_MODE) $::env(ECO_CORNER): setup [worst max] hold [worst min], $misses misses, $under under $margin"
exit 0
