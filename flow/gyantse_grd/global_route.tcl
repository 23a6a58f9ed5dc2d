# ============================================================================
# global_route.tcl : the top's settings before the global route
# ============================================================================

# The incremental routes' wrapper is shared with the narrowed lane
source [file join [file dirname [info script]] .. lib grt_incremental.tcl]

# The vis_ pins' long wires (from each input pin's buffer to its register's
# delay cell, about 130 um, and vis_credit's two wires to its pin) take the
# clock's layer range, M4 and up, during the global route. The global router
# otherwise laid some of them on M2 and M3 and others on M4 to M6, which
# spread the pins' slow-corner setup by about 80 ps at one delay cell size
# (run 16: -14.3 ps for vis_data[20] on M2 against +68 ps for vis_data[21] on
# M4 to M6) and no delay cell could center every window. The router gives a
# net the clock's range when its signal type is CLOCK and it reaches no
# register's clock pin; grt_hold.tcl gives them back their SIGNAL type before
# the database is written, so detailed routing, extraction and sign-off see
# ordinary signal nets on guides that stay on M4 and up.
proc grd_vis_long_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set ::grd_vis_port_nets 0
  foreach bterm [$block getBTerms] {
    if {![string match vis_* [$bterm getName]]} continue
    set tag [string map {[ _ ] {}} [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      set buffers {}
      foreach term [[$bterm getNet] getITerms] {
        if {[$term isInputSignal]} { lappend buffers [$term getInst] }
      }
      if {[llength $buffers] != 1} {
        error "GRD: [$bterm getName] reaches [llength $buffers] cells, its pin buffer alone expected"
      }
      lappend nets [[[lindex $buffers 0] findITerm Y] getNet]
      # A pin buffer placed away from its pin makes the pin's own net a long
      # wire: the narrowed top's vis_valid buffer stands 136 um from its pin,
      # and run 18's first global route laid that net on M2 (109 ps, setup
      # -27.9 ps at its register against +8.3 ps on M6 in run 17).
      set pin [$bterm getBBox]
      lassign [[lindex $buffers 0] getLocation] bx by
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      if {(abs($bx - [$pin xCenter]) + abs($by - [$pin yCenter])) / double($dbu) > 20.0} {
        lappend nets [$bterm getNet]
        incr ::grd_vis_port_nets
      }
    } else {
      foreach name [list grd_vis_drive_$tag grd_vis_half_$tag] {
        set cell [$block findInst $name]
        if {$cell eq "NULL"} {
          error "GRD: $name not found on [$bterm getName]'s path"
        }
        lappend nets [[$cell findITerm Y] getNet]
      }
    }
  }
  if {[llength $nets] != 67 + $::grd_vis_port_nets} {
    error "GRD: [llength $nets] vis_ long wires found, 67 expected and $::grd_vis_port_nets pin nets"
  }
  return $nets
}

proc grd_vis_long_nets_type {type} {
  foreach net [grd_vis_long_nets] {
    $net setSigType $type
  }
  puts "GRD: [llength [grd_vis_long_nets]] vis_ long wires set to $type, $::grd_vis_port_nets of them pin nets"
}

grd_vis_long_nets_type CLOCK

# ----------------------------------------------------------------------------
# Nets into kept cells
# ----------------------------------------------------------------------------
# The stock hold repair after the global route stopped run 18's base top
# with RSZ-3009 (insertBufferBeforeLoads: no loads specified) at _25134_/Y,
# whose one load is the kept delay cell grd_vis_delay_vis_valid: it tries a
# delay buffer before the loads that it may change and finds none. A net
# whose loads are all kept cells gets the kept flag for the stock repairs, so
# that they pass it; the vis_ window (grt_hold.tcl) sizes those paths, and
# grt_hold.tcl takes the flag off again before its own steps.
# The same holds for a net that a kept cell drives: in the same run the stock
# hold repair put a BUFx2 (hold7806, 35.5 ps) between the narrowed top's
# window delay cell grd_vis_delay_vis_data_13 and its pin register, which
# the window cannot take out, and left that pin at -30.6 ps of setup.
# A net with one kept load among others stops it too: in run 26's narrowed
# top the stock design repair buffered net5061, whose 43 loads include the
# kept pin_valid gate _26617_, and stopped with RSZ-3006 (ODB-1211: load pin
# dont_touch). Such a net is kept for the stock repairs as well.
proc grd_guard_kept_loads {} {
  set ::grd_guarded_nets {}
  set into 0
  set from 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set kept 0
    set driven 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        if {[[$term getInst] isDoNotTouch]} { set driven 1 }
        continue
      }
      if {![$term isInputSignal]} continue
      incr loads
      if {[[$term getInst] isDoNotTouch]} {
        set kept 1
      }
    }
    if {$loads == 0} continue
    if {$kept} {
      incr into
    } elseif {$driven} {
      incr from
    } else {
      continue
    }
    $net setDoNotTouch 1
    lappend ::grd_guarded_nets [$net getName]
  }
  puts "GRD: [llength $::grd_guarded_nets] nets kept for the stock repairs: $into into a kept cell, $from from a kept cell"
}
grd_guard_kept_loads

# ----------------------------------------------------------------------------
# Vertical capacity in the channels
# ----------------------------------------------------------------------------
# Run 17's narrowed global route ended with 7 gcells of M6 overflow, all on
# two nets (net7721, net7723) from the top region to repeaters beside
# u_lane0's east pins: with the west channel's vertical capacity used up at
# its mouth (y 140 to 150 um), the router took M7 over the kernel's
# south-west corner and turned west on M6 inside the kernel, whose M6 has no
# capacity, and the detailed router left 8 violations and 2 shorts there.
# Only the narrow channels are short of vertical tracks: M5 and M7 carry 9%
# and 1.3% of their capacity over the whole top (run 17). Their adjustment
# falls from fastroute.tcl's 0.25 to 0.10, which gives each channel's mouth
# about 15% more vertical tracks on those layers; M2 and M3, which the cells'
# pins reach, keep 0.25.
foreach layer {M5 M7} {
  set_global_routing_layer_adjustment $layer 0.10
}
puts "GRD: M5 and M7 global routing adjustment 0.10"

# ----------------------------------------------------------------------------
# No V6 cut just inside a partition's east or west edge
# ----------------------------------------------------------------------------
# The partitions' abstracts obstruct M1 to M6 inside their outlines and no
# cut layer. In run 16 the detailed router brought drn_data[88] down from M7
# by a V6 via 0.12 um inside u_lane0's east edge; the via's M6 pad, which
# runs along M6's horizontal direction, lay in the lane's M6 obstruction, and
# the short stood after 64 passes. blockages.tcl obstructs V1 to V6 over
# each partition only from route_keepout (0.6 um) inside its outline, so
# that edge pins stay reachable; a V6 obstruction band over that rim on the
# east and west edges, over the full height, keeps such a via out (V6 is
# never needed inside the outline: the partitions' pins are reached from
# beside them); the grid's own V6 arrays onto the partitions' M6 supply pins are
# cut out of the band with spacing um around them, so that no supply via
# lands in an obstruction.
source [file join [file dirname [info script]] geometry.tcl]
proc grd_v6_edge_bands {band spacing} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set v6    [$tech findLayer V6]
  if {$v6 eq "NULL"} {
    error "GRD: no layer V6"
  }
  set dbu   [grd_dbu]
  set width [expr {round($band * $dbu)}]
  set gap   [expr {round($spacing * $dbu)}]
  # The grid's V6 cuts, as {xlo ylo xhi yhi}
  set cuts {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        # A via with a V6 cut is kept clear over its whole extent
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $v6} {
            lappend cuts [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            break
          }
        }
      }
    }
  }
  set made 0
  set skipped 0
  dict for {slot inst} [grd_partitions] {
    set box [$inst getBBox]
    foreach {xlo xhi} [list [$box xMin] [expr {[$box xMin] + $width}] \
                            [expr {[$box xMax] - $width}] [$box xMax]] {
      # The y spans of the band that no supply cut comes near
      set blocked {}
      foreach cut $cuts {
        lassign $cut cx0 cy0 cx1 cy1
        if {$cx1 + $gap <= $xlo || $cx0 - $gap >= $xhi} continue
        if {$cy1 + $gap <= [$box yMin] || $cy0 - $gap >= [$box yMax]} continue
        lappend blocked [list [expr {$cy0 - $gap}] [expr {$cy1 + $gap}]]
      }
      set y [$box yMin]
      foreach span [lsort -integer -index 0 $blocked] {
        lassign $span b0 b1
        if {$b0 > $y} {
          odb::dbObstruction_create $block $v6 $xlo $y $xhi $b0
          incr made
        }
        set y [expr {max($y, $b1)}]
        incr skipped
      }
      if {$y < [$box yMax]} {
        odb::dbObstruction_create $block $v6 $xlo $y $xhi [$box yMax]
        incr made
      }
    }
  }
  if {$made < 10} {
    error "GRD: only $made V6 edge obstructions made on five partitions"
  }
  puts "GRD: $made V6 obstructions $band um inside the partitions' east and west edges, $skipped supply cuts left clear"
}
grd_v6_edge_bands [grd_plan route_keepout] 0.1

# The V6 band alone did not do it: in run 17 the router still ran
# drn_data[88] down M7 at x 162.96 um, 0.12 um inside u_lane0's east edge,
# jogged to it on M6 from its pin's M5 at 163.40 um, and left the same M6
# short and a cut short with the band (2 violations after 64 passes). The
# router takes an obstruction when its guide leaves no other way, and M7
# along the rim is the only layer that lets a net run there. An M7
# obstruction over the same rim of the east and west edges takes that track
# away, so the net's M7 run stays outside the partition, where M6 is free.
# The grid's M7 straps are cut out of the band with spacing um beside them.
proc grd_m7_edge_bands {band spacing} {
  set block [ord::get_db_block]
  set m7    [[[ord::get_db] getTech] findLayer M7]
  if {$m7 eq "NULL"} {
    error "GRD: no layer M7"
  }
  set dbu   [grd_dbu]
  set width [expr {round($band * $dbu)}]
  set gap   [expr {round($spacing * $dbu)}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $m7} continue
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set made 0
  set clear 0
  dict for {slot inst} [grd_partitions] {
    set box [$inst getBBox]
    foreach {xlo xhi} [list [$box xMin] [expr {[$box xMin] + $width}] \
                            [expr {[$box xMax] - $width}] [$box xMax]] {
      # x spans of the band that no strap over the partition comes near
      set taken {}
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx1 + $gap <= $xlo || $sx0 - $gap >= $xhi} continue
        if {$sy1 <= [$box yMin] || $sy0 >= [$box yMax]} continue
        lappend taken [list [expr {$sx0 - $gap}] [expr {$sx1 + $gap}]]
      }
      set x $xlo
      foreach span [lsort -integer -index 0 $taken] {
        lassign $span t0 t1
        if {$t0 > $x} {
          odb::dbObstruction_create $block $m7 $x [$box yMin] [expr {min($t0, $xhi)}] [$box yMax]
          incr made
        }
        set x [expr {max($x, $t1)}]
        incr clear
      }
      if {$x < $xhi} {
        odb::dbObstruction_create $block $m7 $x [$box yMin] $xhi [$box yMax]
        incr made
      }
    }
  }
  if {$made < 5} {
    error "GRD: only $made M7 edge obstructions made on five partitions"
  }
  puts "GRD: $made M7 obstructions over the rim of the partitions' east and west edges, $clear straps kept clear"
}
grd_m7_edge_bands [grd_plan route_keepout] 0.1
