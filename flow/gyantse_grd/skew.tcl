# ============================================================================
# skew.tcl : planned skew at the clock pins that the tree builder balances
#            only as leaves
# ============================================================================

# The tree builder takes a partition's clock pin, the FIFO macro's clock pins
# and each clock gate's clock pin as leaves, at the arrival of the registers
# beside them. What hangs below them comes on top: a partition's own tree,
# each gate's subtree. After the second pass the gated FIFO-entry branches
# and the output-slice gates stood up to 160 ps before the free registers,
# the FIFO macro 230 ps before them, and the lanes' clock pins spread over
# 120 ps (u_lane2 and u_lane3 earliest). Setup into those sinks failed, hold
# from them failed, and hold buffers on the FIFO entries' shared inputs then
# broke setup from the arbiter.
#
# Each such sink group is a clock pin that can take delay, with the
# registers or pins that it clocks. For a group the worst slacks are read:
#   setup_in / hold_in    paths captured in the group
#   setup_out / hold_out  paths launched from the group
# A delay d on the group's clock adds d to setup_in and hold_out and takes d
# from setup_out and hold_in. Hold is repaired by delay cells, so it counts
# with a credit of hold_credit ps. The delay taken is the one that evens out
#   rising  = min(setup_in, hold_out + hold_credit)
#   falling = min(setup_out, hold_in + hold_credit)
# that is (falling - rising) / 2, kept within 0 .. max_delay. It is built
# from clock buffers beside the pin, one at a time, until the pin's arrival
# has grown by the delay. A clock can only be made later here, never earlier.
# The output slice's gates stood up to 410 ps early at the tree's estimate
# (setup from tile_tready), so the delay goes up to 360 ps, 18 buffers.

namespace eval grd_skew {
  variable buffer_cell  BUFx12f_ASAP7_75t_R
  variable hold_credit  30.0
  variable max_delay    360.0
  variable least_delay  12.0
  variable port_room    15.0
  variable added        0
}

# Worst slack (ps) of paths to or from pins; a large value when none.
proc grd_skew::worst {side direction pins} {
  if {[llength $pins] == 0} {
    return 1e6
  }
  set paths [find_timing_paths -path_delay $side -$direction $pins \
               -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst 1e6
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The latest arrival (ps) of a rising clock at a pin, over the loaded corners.
proc grd_skew::arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "GRD: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Register clock pins and data pins below a clock gate's output, through the
# tree's buffers and inverters.
proc grd_skew::gated_sinks {gate} {
  set clocks {}
  set datas  {}
  set nets {}
  foreach term [$gate getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst   [$term getInst]
      set master [$inst getMaster]
      set name   [$master getName]
      if {[string match BUF* $name] || [string match INV* $name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
        continue
      }
      set clock [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
      lappend clocks $clock
      foreach data {D} {
        set pin [get_pins -quiet "[$inst getName]/$data"]
        if {[llength $pin]} {
          lappend datas $pin
        }
      }
    }
  }
  return [list $clocks $datas]
}

# Input pins of an instance other than its clocks, scan and supply pins.
proc grd_skew::data_inputs {inst clock_names} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {$name in $clock_names} continue
    if {[string match scan_* $name]} continue
    lappend pins $pin
  }
  return $pins
}

# Adds delay ahead of the given clock pins (one net) until their arrival has
# grown by delay ps. Returns the number of buffers.
proc grd_skew::delay_pins {pins delay label} {
  variable buffer_cell
  variable added
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [get_lib_cells */$buffer_cell]
  if {[llength $master] == 0} {
    error "GRD: no buffer $buffer_cell"
  }
  set first [lindex $pins 0]
  set start [arrival $first]
  # The buffers stand at the clock pin itself (on a partition's edge, not at
  # its origin), so the wire to the pin stays short; the legaliser then
  # moves them beside it.
  lassign [[sta::sta_to_db_pin $first] getAvgXY] found pin_x pin_y
  if {!$found} {
    error "GRD: no position for [get_full_name $first]"
  }
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  set count 0
  while {[arrival $first] - $start < $delay - 8.0 && $count < 18} {
    incr added
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -location $location \
      -buffer_name "grd_skew_buf_$added" -net_name "grd_skew_net_$added"
    estimate_parasitics -placement
    incr count
  }
  # One buffer on a partition's clock pin takes 40 to 55 ps; more than 60 ps
  # over the delay asked means a buffer stands far from its pin.
  if {[arrival $first] - $start > $delay + 60.0} {
    error [format "GRD: skew at %s overshot: +%.1f ps for +%.1f ps asked" $label [expr {[arrival $first] - $start}] $delay]
  }
  puts [format "GRD: skew %-40s +%6.1f ps asked, +%6.1f ps built with %d buffers" \
    $label $delay [expr {[arrival $first] - $start}] $count]
  return $count
}

# One group: reads its slacks and builds its delay.
# Mean arrival (ps) of all register clock pins, partitions and macros left
# out, as the port budgets count it.
proc grd_skew::register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set sum [expr {$sum + [arrival $pin]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# A group whose registers drive output ports or take input ports holds port
# registers, which must stay near the mean arrival (at most 5% of the period
# from it in sign-off): its delay is held to what keeps its latest register
# within port_room ps after the mean. The second pass's sign-off had the
# output slice's registers up to 170 ps after it, with the slice's gates
# delayed up to 200 ps. The fourth pass planned 25 ps on the placement's
# estimate and read 48.6 ps after routing, against 47.2 ps allowed, so 15 ps
# are planned.
proc grd_skew::port_room_left {launch_pins capture_pins} {
  variable port_room
  # Scan ports do not count: in function the chains carry no data.
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
      lappend outputs $port
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {![string match scan_* [get_name $port]] && [get_name $port] ni {clk pclk}} {
      lappend inputs $port
    }
  }
  set ports 0
  if {[llength [find_timing_paths -path_delay max -from $launch_pins -to $outputs \
                  -group_path_count 1 -endpoint_path_count 1]]} {
    set ports 1
  } elseif {[llength [find_timing_paths -path_delay max -from $inputs -to $capture_pins \
                        -group_path_count 1 -endpoint_path_count 1]]} {
    set ports 1
  }
  if {!$ports} {
    return 1e6
  }
  set latest -1e6
  foreach pin $launch_pins {
    if {![sta::is_clock $pin]} continue
    set latest [expr {max($latest, [arrival $pin])}]
  }
  return [expr {max(0.0, [register_mean] + $port_room - $latest)}]
}

proc grd_skew::group {label clock_pins launch_pins capture_pins} {
  variable hold_credit
  variable max_delay
  variable least_delay
  set setup_in  [worst max to   $capture_pins]
  set hold_in   [worst min to   $capture_pins]
  set setup_out [worst max from $launch_pins]
  set hold_out  [worst min from $launch_pins]
  set rising  [expr {min($setup_in, $hold_out + $hold_credit)}]
  set falling [expr {min($setup_out, $hold_in + $hold_credit)}]
  set room    [port_room_left $launch_pins $capture_pins]
  set delay   [expr {max(0.0, min($max_delay, $room, ($falling - $rising) / 2.0))}]
  puts [format "GRD: skew %-40s setup in %8.1f out %8.1f, hold in %8.1f out %8.1f, port room %8.1f: delay %6.1f" \
    $label $setup_in $setup_out $hold_in $hold_out $room $delay]
  if {$delay < $least_delay} {
    return 0
  }
  return [delay_pins $clock_pins $delay $label]
}

proc grd_skew::run {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      # Partitions and the FIFO macro: their clock pins are the group.
      set clock_names {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [regexp {^(clk|wclk|rclk)$} [$mterm getName]]} {
          lappend clock_names [$mterm getName]
        }
      }
      set clock_pins {}
      foreach clock_name $clock_names {
        set pin [get_pins -quiet "[$inst getName]/$clock_name"]
        if {[llength $pin] && [sta::is_clock [lindex $pin 0]]} {
          lappend clock_pins $pin
        }
      }
      if {[llength $clock_pins] == 0} continue
      # Only pins on one net take a common buffer.
      set net [[sta::sta_to_db_pin [lindex $clock_pins 0]] getNet]
      set same {}
      foreach pin $clock_pins {
        if {[[sta::sta_to_db_pin $pin] getNet] eq $net} {
          lappend same $pin
        }
      }
      lappend groups [list [$inst getName] $same $same [data_inputs $inst $clock_names]]
    } elseif {[string match ICG* $name]} {
      lassign [gated_sinks $inst] clocks datas
      set clock_pin [get_pins "[$inst getName]/CLK"]
      set enable    [get_pins "[$inst getName]/ENA"]
      lappend groups [list [$inst getName] $clock_pin $clocks [concat $datas $enable]]
    }
  }
  set buffers 0
  foreach group $groups {
    incr buffers [group {*}$group]
  }
  puts "GRD: skew added $buffers clock buffers over [llength $groups] groups"
  return $buffers
}
