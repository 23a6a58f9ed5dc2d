# ============================================================================
# slice.tcl : output slice registers beside their tile_ pins
# ============================================================================

# Left to the placer, the output slice's gated registers spread over 264 um
# of the centre channel toward the FIFO entries, and tile_tready then
# reached the enables of the farthest gates 101 ps late at global route.
# After global placement each one moves into the east strip at the height of
# the pin that it drives; legalisation and the gate clones (gate_clones.tcl)
# follow. A fence instead stopped the global placer (GPL-0304) in the
# strip's 2 x 32 bins. tile_tvalid stays with the FIFO logic that it feeds:
# moved, its output missed by 122 ps through its inverter there.
source [file join [file dirname [info script]] geometry.tcl]

# The placement steps do not carry PLACE_SITE; the rows do.
if {![info exists ::env(PLACE_SITE)]} {
  set ::env(PLACE_SITE) [[[lindex [[ord::get_db_block] getRows] 0] getSite] getName]
}
set geometry [grd_geometry]
set block    [ord::get_db_block]
set dbu      [grd_dbu]
set strip    [dict get $geometry east_strip]
set column_x [expr {round(([lindex $strip 0] + 3.0) * $dbu)}]

set moved 0
set followers 0
foreach inst [$block getInsts] {
  # Database names escape the bus brackets
  if {![regexp {^u_drain\.(tile_[a-z]+)(\\?\[([0-9]+)\\?\])?\$} [$inst getName] -> base bus bit]} continue
  set port [expr {$bus eq "" ? $base : "$base\[$bit\]"}]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || $port eq "tile_tvalid"} continue
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "GRD: no port $port for [$inst getName]"
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    error "GRD: port $port has no placed pin"
  }
  $inst setLocation $column_x $pin_y
  $inst setPlacementStatus PLACED
  incr moved

  # The buffers and the inverter from the register's QN to its pin follow it
  set chain {}
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  set reached 0
  for {set depth 0} {$depth < 4 && [llength $nets] && !$reached} {incr depth} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} {
        set reached 1
      }
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$cell eq $inst || [$load isOutputSignal] || ![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} continue
        lappend chain $cell
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  foreach net $nets {
    if {[llength [$net getBTerms]]} {
      set reached 1
    }
  }
  if {$reached} {
    foreach cell $chain {
      $cell setLocation [expr {$column_x + round(2.0 * $dbu)}] $pin_y
      $cell setPlacementStatus PLACED
      incr followers
    }
  }
}
if {$moved != 266} {
  error "GRD: the output slice has 266 gated registers, $moved were moved"
}

# The gate's enable logic goes beside tile_tready, whose path to the enables
# has the least room; the FIFO's inputs to it have a whole cycle.
set gate [$block findInst u_drain.u_out_gate.u_icg]
if {$gate eq "NULL"} {
  error "GRD: no output slice gate"
}
set ready [$block findBTerm tile_tready]
lassign [$ready getFirstPinLocation] found ready_x ready_y
set enable_driver ""
foreach term [$gate getITerms] {
  if {[[$term getMTerm] getName] eq "ENA"} {
    set driver [[$term getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      set enable_driver [$driver getInst]
    }
  }
}
if {$enable_driver eq ""} {
  error "GRD: the output slice gate's enable has no driving cell"
}
$enable_driver setLocation $column_x $ready_y
$enable_driver setPlacementStatus PLACED
$gate setLocation [expr {$column_x + round(2.0 * $dbu)}] $ready_y
$gate setPlacementStatus PLACED
puts "GRD: $moved output slice registers and $followers cells to their pins moved beside their pins,\
  [$enable_driver getName] ([[$enable_driver getMaster] getName]) beside tile_tready"

# ----------------------------------------------------------------------------
# Input pin registers beside their vis_ pins
# ----------------------------------------------------------------------------
# Left to the placer, the 65 registers that take the vis_ pins spread over
# 160 um of the centre channel toward the FIFO logic (run 14), on five clock
# leaves, one of them 160 um from its parent (133 ps at the slow corner, mostly
# wire). Bits then missed setup at the slow corner and hold at the fast one
# at once. Moved beside their pins, on one leaf at the far end of the
# register tree, they came 47 ps after the mean arrival. They stand together
# 25 um west of the west channel instead, near the register tree, and their
# pins' buffers stay at the pins: each bit has the same path of about 135 um,
# whose wire delay changes little between corners and so buys hold at the
# fast corner for little setup at the slow one. The vis_credit register joins
# them, with its output buffers at its pin.
set column_in [expr {round(([dict get $geometry centre_x] - [dict get $geometry channel_x] - 25.0) * $dbu)}]
set moved_in 0
foreach bterm [$block getBTerms] {
  if {![string match vis_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    error "GRD: port [$bterm getName] has no placed pin"
  }
  # The port's buffers (the input buffer and any that the placement's repair
  # added), then its register
  set buffers {}
  set registers {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach hop $nets {
      foreach load [$hop getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          lappend registers $cell
        } elseif {[regexp {^(BUF|HB)} $master]} {
          # Only the pin's own buffer stands at the pin; a derived revision's
          # netlist already holds the path's other cells (below)
          if {$depth == 0} {
            lappend buffers $cell
          }
          foreach out [$cell getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $registers] == 1} {
    foreach buffer $buffers {
      $buffer setLocation [expr {round(1.0 * $dbu)}] $pin_y
      $buffer setPlacementStatus PLACED
    }
    set cell [lindex $registers 0]
    $cell setLocation $column_in $pin_y
    $cell setPlacementStatus PLACED
    incr moved_in
  }
}

# pin_valid has a synchronous reset, so vis_valid reaches it through a gate:
# the gate and its register go beside that pin too.
set valid_pin [$block findBTerm vis_valid]
lassign [$valid_pin getFirstPinLocation] found valid_x valid_y
set valid_nets [list [$valid_pin getNet]]
set hops [list [$valid_pin getNet]]
for {set depth 0} {$depth < 3} {incr depth} {
  set next {}
  foreach hop $hops {
    foreach load [$hop getITerms] {
      if {![$load isInputSignal] || ![string match BUF* [[[$load getInst] getMaster] getName]]} continue
      foreach out [[$load getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
  }
  lappend valid_nets {*}$next
  set hops $next
}
foreach load [concat {*}[lmap valid_net $valid_nets {$valid_net getITerms}]] {
  set cell [$load getInst]
  if {[regexp {^(SDF|DFF|BUF)} [[$cell getMaster] getName]] || ![$load isInputSignal]} continue
  foreach out [$cell getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    # In a derived revision's netlist the path's delay cell stands between
    set sinks [[$out getNet] getITerms]
    foreach sink $sinks {
      if {[$sink isInputSignal] && [string match grd_vis_delay_* [[$sink getInst] getName]]} {
        lappend sinks {*}[[[[$sink getInst] findITerm Y] getNet] getITerms]
      }
    }
    foreach sink $sinks {
      if {![$sink isInputSignal]} continue
      set register [$sink getInst]
      if {![string match u_input.pin_valid* [$register getName]]} continue
      $register setLocation $column_in $valid_y
      $register setPlacementStatus PLACED
      $cell setLocation [expr {$column_in + round(2.0 * $dbu)}] $valid_y
      $cell setPlacementStatus PLACED
      incr moved_in
    }
  }
}
if {$moved_in != 65} {
  error "GRD: the vis_ pins have 65 input registers, $moved_in were moved"
}

# Output registers of the vis_ pins, back through their buffers and inverter
set moved_out 0
foreach bterm [$block getBTerms] {
  if {![string match vis_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set net [$bterm getNet]
  set chain {}
  for {set depth 0} {$depth < 5 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      $cell setLocation $column_in $pin_y
      $cell setPlacementStatus PLACED
      foreach buffer $chain {
        $buffer setLocation [expr {round(1.0 * $dbu)}] $pin_y
        $buffer setPlacementStatus PLACED
      }
      incr moved_out
      break
    }
    if {![regexp {^(BUF|INV)} $master]} break
    lappend chain $cell
    set net [[$cell findITerm A] getNet]
  }
}
if {$moved_out != 1} {
  error "GRD: vis_credit's register was not found behind its pin"
}
puts "GRD: $moved_in input registers and $moved_out output register of the vis_ pins moved to x [expr {$column_in / double($dbu)}] um"

# ----------------------------------------------------------------------------
# One path a bit for the vis_ pins
# ----------------------------------------------------------------------------
# The placement's repair buffered each bit's 135 um wire in its own way: in
# run 15's first global route some bits had a BUFx2 at the pin driving the
# whole wire, others two repeaters, others a hold buffer at the pin, and
# their data delays spread over 60 ps of a window of about 80 ps. The window
# that counts is setup at the slow corner plus hold at the fast one, and a
# cell's delay grows about 2.3 times from the fast corner to the slow one
# while a wire's hardly changes: with a BUFx6f halfway, the window came down
# to 26 to 48 ps after the tree. Each bit now gets the same path: a BUFx6f
# at the pin driving the whole wire, and a delay cell beside its register;
# the wire and these cells carry dont-touch, so that no repair rebuilds
# them. The delay cells that a late or early clock leaf still needs go in
# front of the register, on the short net, after the tree and at global
# route (grd_vis_window in port_hold.tcl). vis_credit's register drives its
# wire through a BUFx6f beside it and one halfway, for setup.
proc grd_vis_new_cell {master_name name x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "GRD: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "GRD: instance $name could not be made"
  }
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      $pin connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A buffer-like cell between a net's driver and the given load; returns the
# new net that the cell drives.
proc grd_vis_insert {load master_name name x y} {
  set block [ord::get_db_block]
  set net   [$load getNet]
  set cell  [grd_vis_new_cell $master_name $name $x $y]
  set new_net [odb::dbNet_create $block "net_$name"]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $new_net
  $load disconnect
  $load connect $new_net
  $cell setDoNotTouch 1
  return $new_net
}

proc grd_vis_signal_loads {net} {
  return [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
}

# The register input that a load leads to, through pin_valid's gate and the
# path's delay cells; the gate, if any, in the caller's variable.
proc grd_vis_register_input {load gate_name} {
  upvar 1 $gate_name gate
  set gate ""
  for {set depth 0} {$depth < 8} {incr depth} {
    set cell [$load getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $load
    }
    if {![string match grd_vis_delay_* [$cell getName]]} {
      if {$gate ne ""} {
        error "GRD: [$cell getName] is a second gate on a vis_ path"
      }
      set gate $cell
    }
    set loads [grd_vis_signal_loads [[$cell findITerm Y] getNet]]
    if {[llength $loads] != 1} {
      error "GRD: [$cell getName] drives [llength $loads] loads on a vis_ path, one expected"
    }
    set load [lindex $loads 0]
  }
  error "GRD: no register found on a vis_ path"
}

set strong [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set built 0
foreach bterm [$block getBTerms] {
  if {![string match vis_* [$bterm getName]]} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set port_net [$bterm getNet]
  set middle_x [expr {round(($column_in + 1.0 * $dbu) / 2.0)}]
  set near_x   [expr {$column_in - round(2.0 * $dbu)}]
  set tag [string map {[ _ ] {}} [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    # The pin's buffer becomes a BUFx6f; the wire from it ends at the
    # register, or at pin_valid's gate
    set loads [grd_vis_signal_loads $port_net]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "GRD: [$bterm getName] does not reach one buffer"
    }
    set pin_buffer [[lindex $loads 0] getInst]
    $pin_buffer swapMaster $strong
    $pin_buffer setDoNotTouch 1
    set long [[$pin_buffer findITerm Y] getNet]
    # Buffers that the timing-driven global placement kept on the wire go
    while {1} {
      set loads [grd_vis_signal_loads $long]
      if {[llength $loads] != 1} {
        error "GRD: [$bterm getName]'s buffer drives [llength $loads] loads, one expected"
      }
      set end [lindex $loads 0]
      set cell [$end getInst]
      if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]] || [string match grd_vis_* [$cell getName]]} break
      set out_net [[$cell findITerm Y] getNet]
      foreach term [grd_vis_signal_loads $out_net] {
        $term disconnect
        $term connect $long
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $out_net
    }
    set input [grd_vis_register_input $end gate]
    # The delay cell beside the register; a derived revision's netlist, the
    # base's, already holds it, and dont-touch, which the netlist does not
    # carry, is set again
    set delay [$block findInst grd_vis_delay_$tag]
    if {$delay eq "NULL"} {
      grd_vis_insert $input HB1xp67_ASAP7_75t_R grd_vis_delay_$tag $near_x $pin_y
    } else {
      $delay setLocation $near_x $pin_y
      $delay setDoNotTouch 1
    }
    # Kept last: a term cannot leave a kept net. pin_valid's gate is kept
    # too: the repair at global route swapped its inputs, which a kept net
    # refuses (ODB-0372, run 15).
    $long setDoNotTouch 1
    # The port's net too: with its one load kept, the repair's hold buffer
    # there failed (RSZ-3009 on vis_data[59], run 15)
    $port_net setDoNotTouch 1
    if {$gate ne ""} {
      $gate setDoNotTouch 1
    }
    incr built
  } else {
    # vis_credit: from its register's output through two BUFx6f to the
    # inverter and buffer at the pin; the register's other loads stay
    set net $port_net
    set register ""
    set toward ""
    for {set depth 0} {$depth < 6} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {[regexp {^(SDF|DFF)} [[$cell getMaster] getName]]} {
        set register $cell
        break
      }
      set toward [$cell findITerm A]
      set net [$toward getNet]
    }
    if {$register eq "" || $toward eq ""} {
      error "GRD: [$bterm getName] has no register behind it"
    }
    set drive [$block findInst grd_vis_drive_$tag]
    set half  [$block findInst grd_vis_half_$tag]
    if {$drive eq "NULL"} {
      set near [grd_vis_insert $toward BUFx6f_ASAP7_75t_R grd_vis_drive_$tag $near_x $pin_y]
      set far  [grd_vis_insert [lindex [grd_vis_signal_loads $near] 0] BUFx6f_ASAP7_75t_R grd_vis_half_$tag \
        $middle_x $pin_y]
    } else {
      $drive setLocation $near_x $pin_y
      $half setLocation $middle_x $pin_y
      $drive setDoNotTouch 1
      $half setDoNotTouch 1
      set near [[$drive findITerm Y] getNet]
      set far  [[$half findITerm Y] getNet]
    }
    $near setDoNotTouch 1
    $far setDoNotTouch 1
    incr built
  }
}
if {$built != 66} {
  error "GRD: $built vis_ paths built, 66 expected"
}
puts "GRD: 66 vis_ paths: BUFx6f at each input pin, a delay cell at each input register, two BUFx6f on vis_credit's wire"
