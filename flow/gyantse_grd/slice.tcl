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
        } elseif {[string match BUF* $master]} {
          lappend buffers $cell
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
foreach load [[$valid_pin getNet] getITerms] {
  if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
    foreach out [[$load getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend valid_nets [$out getNet]
      }
    }
  }
}
foreach load [concat {*}[lmap valid_net $valid_nets {$valid_net getITerms}]] {
  set cell [$load getInst]
  if {[regexp {^(SDF|DFF|BUF)} [[$cell getMaster] getName]] || ![$load isInputSignal]} continue
  foreach out [$cell getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    foreach sink [[$out getNet] getITerms] {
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
