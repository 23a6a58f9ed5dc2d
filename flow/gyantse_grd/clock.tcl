# ============================================================================
# clock.tcl : top repair after the tree
# ============================================================================

# The SDC's at_mean_arrival gives the ports' reference only once the tree
# exists, so the constraints are read again and the stock repair is skipped.
# SDC_FILE is gone by this stage; GRD_FLOW_SDC carries the path.
set ::clock_tree_built 1
read_sdc $::env(GRD_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree figures
report_clock_skew
report_clock_min_period

# The output slice's gates drive their registers directly. Below each gate
# the tree builder put two levels of buffers, about 130 ps from the gate's
# clock pin to its registers, so the enable from tile_tready was captured
# that much ahead of the mean arrival (-36 to -87 ps at the tree). A gate of
# the 12 um stretches drives about 13 registers.
proc grd_gate_subtree {gate} {
  set found {}
  set nets {}
  foreach term [$gate getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      lappend found [$inst getName]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}
set slice_buffers {}
set slice_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_drain.u_out_gate.u_icg* [$inst getName]]} {
    lappend slice_buffers {*}[grd_gate_subtree $inst]
    incr slice_gates
  }
}
if {$slice_gates == 0} {
  error "GRD: no output slice gate found"
}
# remove_buffers with no name would strip every buffer, the tree too
if {[llength $slice_buffers]} {
  remove_buffers {*}$slice_buffers
}
puts "GRD: [llength $slice_buffers] tree buffers taken out below $slice_gates output slice gates"
estimate_parasitics -placement

# Strong leaves for large register groups. The tree builder drives most
# leaves of 25 to 30 FIFO entry registers with BUFx8 (118 of 168 register
# leaves in run 17's base top). After routing those leaves read 48 to 61 ps
# of slew at TT against the 60 ps limit (u_drain.g_entry[0]'s leaf
# clknet_leaf_3, 60.6 ps), while the placement's estimate at the slow corner
# ranked them in another order, so no estimate picks out the one leaf that
# goes over. Every leaf buffer (its loads all register clock pins, the tree
# builder's dummy loads aside) that drives at least min_sinks sinks with a
# buffer weaker than the target becomes the target of its own threshold,
# before the planned skew is set, so that the skew step sees the tree as it
# stays.
proc grd_clock_leaf_upsize {min_sinks target} {
  set block [ord::get_db_block]
  set order {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set goal  [lsearch $order $target]
  set swapped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^(BUFx\d+f?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> strength flavour]} continue
    set rank [lsearch $order $strength]
    if {$rank < 0 || $rank >= $goal} continue
    set sinks 0
    set leaf 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      if {[string match clkload* [[$term getInst] getName]]} continue
      if {[[$term getMTerm] getName] ne "CLK"} {
        set leaf 0
        break
      }
      incr sinks
    }
    if {!$leaf || $sinks < $min_sinks} continue
    set master [[ord::get_db] findMaster ${target}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "GRD: no master ${target}_ASAP7_75t_$flavour"
    }
    $inst swapMaster $master
    incr swapped
  }
  return $swapped
}
puts "GRD: [grd_clock_leaf_upsize 25 BUFx12f] clock leaf buffers of 25 sinks or more made BUFx12f"
estimate_parasitics -placement

# A partition's clock pin is driven beside it. The partitions' timing views
# are written with no transition on their clock pin, and their arcs are
# indexed by output load alone, so the top reads a partition's clock-to-
# output delay as if its clock pin had a sharp edge. In run 23 the skew step
# had put buffers beside three or four of the five pins (20 to 28 ps of slew
# at SS), while a tree buffer drove u_lane1's pin from afar together with
# two other loads (95.4 ps base, 154.6 ps narrowed at the tree's estimate;
# 165.1 ps after routing in the narrowed top, and u_lane3 98.4 ps). Flat
# timing then read u_lane1's outputs 24.5 ps later than sign-off on the
# lane's view did, and missed setup by 14.3 ps from u_lane1/drn_req into
# u_drain.grant[3], where sign-off read +14.4 ps. A pin over threshold ps
# at SS gets one buffer at the pin (legalised beside it), ahead of the skew
# step, which then sees and balances the arrival that the view will give.
proc grd_clock_pin_drive {threshold buffer_cell} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match grd_* [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet [$inst getName]/clk]
    if {$pin eq ""} {
      error "GRD: partition [$inst getName] has no clk pin"
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} continue
    set before [get_property $pin arrival_max_rise]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "GRD: no position for [get_full_name $pin]"
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name "grd_clkpin_buf_[$inst getName]" -net_name "grd_clkpin_net_[$inst getName]"
    estimate_parasitics -placement
    puts [format "GRD: clock pin %s: %.1f ps of slew at SS, a %s beside it: %.1f ps of slew, arrival %.1f to %.1f ps" \
      [get_full_name $pin] $slew $buffer_cell [get_property $pin slew_max] $before [get_property $pin arrival_max_rise]]
    incr count
  }
  return $count
}
puts "GRD: [grd_clock_pin_drive 40.0 BUFx12f_ASAP7_75t_R] partition clock pins driven beside them"

# Planned skew at the partitions', the FIFO macro's and the clock gates'
# clock pins (skew.tcl), legalised before the repair sees it.
source [file join [file dirname [info script]] skew.tcl]
grd_skew::run

# The vis_ pin registers' leaf at the mean (vis_leaf.tcl)
source [file join [file dirname [info script]] vis_leaf.tcl]
grd_vis_leaf_at_mean 5.0 60.0
estimate_parasitics -placement

# The APB clock's leaves. pclk's registers lie spread over the top region,
# and in run 16's narrowed top one leaf buffer (clkbuf_3_5_0_pclk, BUFx12f)
# drove 9 clock pins over some 130 um of wire: 113 ps of slew at TT against
# the 60 ps limit at 5 of them; in run 17's narrowed top the leaf
# clkbuf_3_7_0_pclk (12 registers at y 138 to 142 um, 3 at y 240 to 247 um)
# was left at 112 ps, since a tree-builder dummy load on it read as an inner
# node. A leaf of the named clock whose sinks span
# more than span um (half perimeter of their box) is split in two along its
# longer side: a copy of its buffer, on the same input net, drives the far
# half, and each buffer stands at its half's centre. Both halves keep the
# leaf's depth, so the split moves their arrival by the wire it saves.
proc grd_clock_leaf_split {clock span} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_*_$clock" [$inst getName]]} continue
    set out ""
    set in  ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} { set out [$term getNet] }
      if {[$term isInputSignal]}  { set in  [$term getNet] }
    }
    if {$out eq "" || $out eq "NULL" || $in eq "" || $in eq "NULL"} continue
    set sinks {}
    set leaf 1
    foreach term [$out getITerms] {
      if {![$term isInputSignal]} continue
      # The tree builder's dummy loads (clkload*, inverters that balance a
      # net's load) neither make a leaf an inner node nor count as sinks;
      # they stay on the buffer that keeps the near half.
      if {[string match clkload* [[$term getInst] getName]]} continue
      set master [[$term getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set leaf 0
        break
      }
      lassign [$term getAvgXY] found x y
      lappend sinks [list $term $x $y]
    }
    if {!$leaf || [llength $sinks] < 4} continue
    set xs [lmap s $sinks {lindex $s 1}]
    set ys [lmap s $sinks {lindex $s 2}]
    set w [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set h [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$w + $h <= $span} continue
    set axis [expr {$w >= $h ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    # Two groups apart (run 17's narrowed clkbuf_3_7_0_pclk: 12 registers
    # near y 140 um and 3 near y 244 um) part at the widest gap when it is a
    # quarter of the extent or more; a spread leaf parts at its median.
    set half [expr {[llength $sorted] / 2}]
    set extent [expr {[lindex $sorted end $axis] - [lindex $sorted 0 $axis]}]
    set widest 0
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set at $i
      }
    }
    if {$widest >= 0.25 * $extent} {
      set half $at
    }
    set near [lrange $sorted 0 [expr {$half - 1}]]
    set far  [lrange $sorted $half end]
    set name "[$inst getName]_split"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set net  [odb::dbNet_create $block "net_$name"]
    $net setSigType CLOCK
    if {[$out getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule [$out getNonDefaultRule]
    }
    foreach term [$copy getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        grd_clock_supply $term $type
      } elseif {[$term isOutputSignal]} {
        $term connect $net
      } else {
        $term connect $in
      }
    }
    foreach group [list $near $far] cell [list $inst $copy] {
      set cx 0.0
      set cy 0.0
      foreach sink $group {
        set cx [expr {$cx + [lindex $sink 1]}]
        set cy [expr {$cy + [lindex $sink 2]}]
      }
      set n [llength $group]
      $cell setLocation [expr {round($cx / $n)}] [expr {round($cy / $n)}]
      $cell setPlacementStatus PLACED
    }
    foreach sink $far {
      set term [lindex $sink 0]
      $term disconnect
      $term connect $net
    }
    puts [format "GRD: %s leaf %s (%d sinks over %.0f x %.0f um) split: %d stay, %d to %s" \
      $clock [$inst getName] [llength $sinks] $w $h [llength $near] [llength $far] $name]
    incr split
  }
  return $split
}
proc grd_clock_supply {pin type} {
  set net [[ord::get_db_block] findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
  if {$net eq "NULL"} {
    error "GRD: no supply net for [[$pin getMTerm] getName]"
  }
  $pin connect $net
}
puts "GRD: [grd_clock_leaf_split pclk 60.0] pclk leaves split"
estimate_parasitics -placement

# A leaf of the named clock whose buffer stands more than reach um from its
# sinks' centre is moved to that centre. In run 24's narrowed top the tree
# builder's branch point for clkbuf_3_2_0_pclk lay inside the kernel, and the
# buffer was pushed out to the kernel's west edge (172.9, 181.2 um), 46 um
# north of its 19 registers (x 154 to 177 um, y 134 to 137 um): 29 clock
# pins read 70 to 103 ps of slew at TT against 60 ps. The longer input
# wire is the parent's, which the detour step below leads round a block if
# it has to. A centre inside a hard block is reported and left.
proc grd_clock_leaf_centre {clock reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set boxes [grd_clock_block_boxes]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_*_$clock" [$inst getName]]} continue
    set out ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} { set out [$term getNet] }
    }
    if {$out eq "" || $out eq "NULL"} continue
    set sinks 0
    set cx 0.0
    set cy 0.0
    set leaf 1
    foreach term [$out getITerms] {
      if {![$term isInputSignal]} continue
      if {[string match clkload* [[$term getInst] getName]]} continue
      set master [[$term getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set leaf 0
        break
      }
      lassign [$term getAvgXY] found x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
      incr sinks
    }
    if {!$leaf || $sinks == 0} continue
    set cx [expr {round($cx / $sinks)}]
    set cy [expr {round($cy / $sinks)}]
    set box [$inst getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set by [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {(abs($cx - $bx) + abs($cy - $by)) / double($dbu)}]
    if {$distance <= $reach} continue
    set inside 0
    foreach hard $boxes {
      lassign $hard x0 y0 x1 y1
      set halo [expr {2 * $dbu}]
      if {$cx > $x0 - $halo && $cx < $x1 + $halo && $cy > $y0 - $halo && $cy < $y1 + $halo} {
        set inside 1
      }
    }
    if {$inside} {
      puts [format "GRD: %s leaf %s stands %.0f um from its %d sinks, whose centre lies in a hard block: left" \
        $clock [$inst getName] $distance $sinks]
      continue
    }
    $inst setLocation [expr {$cx - ([$box xMax] - [$box xMin]) / 2}] [expr {$cy - ([$box yMax] - [$box yMin]) / 2}]
    $inst setPlacementStatus PLACED
    puts [format "GRD: %s leaf %s moved %.0f um to the centre of its %d sinks (%.1f, %.1f) um" \
      $clock [$inst getName] $distance $sinks [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
    incr moved
  }
  return $moved
}

# Clock buffers that the tree builder's obstruction step pushed to the far
# side of a partition. In run 22's narrowed top the H-tree of pclk, whose 87
# registers lie west and east of the kernel, had its branch points inside
# the kernel; clkbuf_3_7_0_pclk was moved out to the kernel's west edge
# (172.9, 184.4 um) and drove one repeater, wire5839, at its east edge (265.1,
# 218.2 um), which clocks 7 APB registers north-east of it. No layer that the
# clock may use crosses a partition from west to east (M6 is obstructed over
# the partitions and M8 has no capacity), and the two pins' box lay within
# the kernel's height, so the global route ran the net straight over the
# kernel (157 gcell edges of overflow) and detailed routing held 3 shorts
# with the kernel's M6 obstruction and supply pin through 60 iterations.
# A clock net's load that is a buffer or inverter across a hard block from
# its driver is led round a corner of the block, margin um outside it: the
# corner from which both the driver and the load are reached by L-shaped
# routes clear of every hard block, over the shortest Manhattan distance
# (grd_clock_block_detours below). A register across a block, or a buffer
# that no corner serves, is reported and left (the global route's guard,
# grt_guard.tcl, stops the flow if its route then runs through a partition).
proc grd_clock_block_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}
# Does the segment from (x0, y) to (x1, y) (axis 0) or from (x, y0) to
# (x, y1) (axis 1) pass through a box's inside?
proc grd_clock_segment_hits {boxes axis fixed a b} {
  set lo [expr {min($a, $b)}]
  set hi [expr {max($a, $b)}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$axis == 0} {
      if {$fixed > $by0 && $fixed < $by1 && $hi > $bx0 && $lo < $bx1} { return 1 }
    } else {
      if {$fixed > $bx0 && $fixed < $bx1 && $hi > $by0 && $lo < $by1} { return 1 }
    }
  }
  return 0
}
# Is there an L-shaped route clear of the boxes between two points?
proc grd_clock_l_clear {boxes x0 y0 x1 y1} {
  # Horizontal first, then vertical
  if {![grd_clock_segment_hits $boxes 0 $y0 $x0 $x1] && ![grd_clock_segment_hits $boxes 1 $x1 $y0 $y1]} {
    return 1
  }
  # Vertical first, then horizontal
  if {![grd_clock_segment_hits $boxes 1 $x0 $y0 $y1] && ![grd_clock_segment_hits $boxes 0 $y1 $x0 $x1]} {
    return 1
  }
  return 0
}
# A point inside a box, as the skew step's buffers stand at a partition's
# clock pin until they are legalised, is taken to the box's nearest edge,
# where legalisation puts it
proc grd_clock_outside {boxes x y} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x <= $bx0 || $x >= $bx1 || $y <= $by0 || $y >= $by1} continue
    set best [list [expr {$x - $bx0}] $bx0 $y]
    foreach {d px py} [list [expr {$bx1 - $x}] $bx1 $y [expr {$y - $by0}] $x $by0 [expr {$by1 - $y}] $x $by1] {
      if {$d < [lindex $best 0]} {
        set best [list $d $px $py]
      }
    }
    lassign $best - x y
  }
  return [list $x $y]
}
# The bend of a clear L-shaped route between two points: horizontal first
# if that is clear, else vertical first, else none
proc grd_clock_l_bend {boxes x0 y0 x1 y1} {
  if {![grd_clock_segment_hits $boxes 0 $y0 $x0 $x1] && ![grd_clock_segment_hits $boxes 1 $x1 $y0 $y1]} {
    return [list $x1 $y0]
  }
  if {![grd_clock_segment_hits $boxes 1 $x0 $y0 $y1] && ![grd_clock_segment_hits $boxes 0 $y1 $x0 $x1]} {
    return [list $x0 $y1]
  }
  return ""
}
# Points every spacing (or less) along a polyline, its ends left out
proc grd_clock_leg_points {points spacing} {
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set n [expr {int(ceil($length / double($spacing)))}]
  set result {}
  for {set k 1} {$k < $n} {incr k} {
    set at [expr {$k * $length / $n}]
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] x0 y0
      lassign [lindex $points $i] x1 y1
      set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$at <= $piece && $piece > 0} {
        set f [expr {$at / $piece}]
        lappend result [list [expr {round($x0 + $f * ($x1 - $x0))}] [expr {round($y0 + $f * ($y1 - $y0))}]]
        break
      }
      set at [expr {$at - $piece}]
    }
  }
  return $result
}
# Run 23's narrowed top had this step move the load buffer itself to the
# corner: the APB registers that it clocked were then 100 um from it, and 21
# pclk clock pins read up to 124.2 ps of slew at TT against 60 ps. The load
# buffer now stays beside its registers, and a chain of clock buffers leads
# from the driver round the corner to it: one at the corner, which pins the
# route to the clear L, and more along either leg, so that no piece of wire
# is longer than spacing um.
proc grd_clock_block_detours {margin spacing master_name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set gap   [expr {round($margin * $dbu)}]
  set step  [expr {round($spacing * $dbu)}]
  set boxes [grd_clock_block_boxes]
  if {[llength $boxes] < 5} {
    error "GRD: [llength $boxes] hard blocks found, five partitions and the FIFO macro expected"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "GRD: no master $master_name"
  }
  set half_w [expr {[$master getWidth] / 2}]
  set half_h [expr {[$master getHeight] / 2}]
  # A corner must lie in the core with room for the buffer: the narrowed
  # top's kernel ends 0.5 um below the core's north edge, and a buffer at
  # its north corners could not be legalised (DPL-0036)
  set core  [$block getCoreArea]
  set lo_x  [expr {[$core xMin] + 2 * $half_w}]
  set hi_x  [expr {[$core xMax] - 2 * $half_w}]
  set lo_y  [expr {[$core yMin] + 2 * $half_h}]
  set hi_y  [expr {[$core yMax] - 2 * $half_h}]
  set chains 0
  set added 0
  set registers 0
  # The loads to lead round first, so that no net changes while its loads are read
  set work {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[[[$driver getInst] getMaster] isBlock]} continue
    lassign [$driver getAvgXY] found dx dy
    if {!$found} continue
    lassign [grd_clock_outside $boxes $dx $dy] dx dy
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock]} continue
      lassign [$term getAvgXY] found sx sy
      if {!$found} continue
      lassign [grd_clock_outside $boxes $sx $sy] sx sy
      if {[grd_clock_l_clear $boxes $dx $dy $sx $sy]} continue
      set name [[$inst getMaster] getName]
      if {![string match BUF* $name] && ![string match INV* $name]} {
        puts [format "GRD: clock net %s reaches %s across a hard block from its driver (left)" \
          [$net getName] [[$term getMTerm] getName]]
        incr registers
        continue
      }
      lappend work [list $net $term $inst $dx $dy $sx $sy]
    }
  }
  foreach item $work {
    lassign $item net term inst dx dy sx sy
    # Corners of every block from which the driver and the load are both
    # reached by clear L-shaped routes
    set best ""
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      foreach {cx cy} [list [expr {$bx0 - $gap}] [expr {$by0 - $gap}] [expr {$bx1 + $gap}] [expr {$by0 - $gap}] \
                           [expr {$bx0 - $gap}] [expr {$by1 + $gap}] [expr {$bx1 + $gap}] [expr {$by1 + $gap}]] {
        if {$cx < $lo_x || $cx > $hi_x || $cy < $lo_y || $cy > $hi_y} continue
        set first  [grd_clock_l_bend $boxes $dx $dy $cx $cy]
        set second [grd_clock_l_bend $boxes $cx $cy $sx $sy]
        if {$first eq "" || $second eq ""} continue
        set cost [expr {abs($cx - $dx) + abs($cy - $dy) + abs($sx - $cx) + abs($sy - $cy)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $cx $cy $first $second]
        }
      }
    }
    if {$best eq ""} {
      puts "GRD: no corner clears the route of [$net getName] to [$inst getName] (left)"
      incr registers
      continue
    }
    lassign $best cost cx cy first second
    # Along the leg from the driver, at the corner, along the leg to the load
    set points [concat [grd_clock_leg_points [list [list $dx $dy] $first [list $cx $cy]] $step] \
                  [list [list $cx $cy]] \
                  [grd_clock_leg_points [list [list $cx $cy] $second [list $sx $sy]] $step]]
    # The chain, from the driver's net to the load
    set from $net
    set names {}
    foreach point $points {
      lassign $point px py
      set buffer_name [format "clkdetour_%d_%s" $added [$inst getName]]
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set to [odb::dbNet_create $block "net_$buffer_name"]
      $to setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $to setNonDefaultRule [$net getNonDefaultRule]
      }
      foreach pin [$buffer getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
          grd_clock_supply $pin $type
        } elseif {[$pin isOutputSignal]} {
          $pin connect $to
        } else {
          $pin connect $from
        }
      }
      $buffer setLocation [expr {$px - $half_w}] [expr {$py - $half_h}]
      $buffer setPlacementStatus PLACED
      lappend names $buffer_name
      set from $to
      incr added
    }
    $term disconnect
    $term connect $from
    incr chains
    puts [format "GRD: clock load %s on %s led round a block by the corner (%.1f, %.1f) um, %.0f um of route, %d buffers: %s" \
      [$inst getName] [$net getName] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
      [expr {$cost / double($dbu)}] [llength $names] [join $names]]
  }
  return [list $chains $added $registers]
}
puts "GRD: [grd_clock_leaf_centre pclk 20.0] pclk leaves moved to their sinks' centre"
estimate_parasitics -placement

lassign [grd_clock_block_detours 3.0 80.0 BUFx12f_ASAP7_75t_L] detours added across
puts "GRD: $detours clock loads led round hard blocks by $added buffers, $across clock pins across a block left as they are"
estimate_parasitics -placement

set result [catch { detailed_placement } message]
if {$result != 0} {
  error "detailed placement after the planned skew failed: $message"
}
estimate_parasitics -placement
report_clock_skew

# The cloned output-slice gates joined the scan enable's net after the
# placement's repair, and nets of the drain reached 512 ps of slew after
# routing: the design repair runs again here, with the margins of config.mk.
repair_design_helper
estimate_parasitics -placement

# tile_tready feeds the slice gates' enable logic beside its pin and the FIFO
# read logic in the top region. The repair buffered the net at the loads'
# centre, so the path to the enable went 150 um west to a buffer and back
# (-60 ps at the gates' ENA at the tree, run 14). Loads within reach of the
# pin are taken off the far buffers and driven by the buffer at the pin.
proc grd_local_port_loads {port_name reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "GRD: no port $port_name"
  }
  set box  [$bterm getBBox]
  set px   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set near [$bterm getNet]
  # The buffer that the port drives alone, beside the pin, drives the locals
  set loads [$near getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    lassign [$inst getLocation] ix iy
    if {[string match BUF* [[$inst getMaster] getName]] \
          && hypot($ix / double($dbu) - $px, $iy / double($dbu) - $py) <= $reach} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set near [$term getNet]
        }
      }
    }
  }
  set moved 0
  set nets [list $near]
  set seen [dict create]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
        continue
      }
      if {$net eq $near || [$inst isDoNotTouch]} continue
      lassign [$inst getLocation] ix iy
      if {hypot($ix / double($dbu) - $px, $iy / double($dbu) - $py) > $reach} continue
      $term disconnect
      $term connect $near
      incr moved
    }
  }
  # Buffers left without loads go, from the leaves up
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [dict keys $seen] {
      set net [$block findNet $name]
      if {$net eq "NULL" || $net eq $near} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set used 0
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} { set used 1 }
      }
      if {$used || [llength [$net getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      dict unset seen $name
      incr removed
      set changed 1
    }
  }
  puts "GRD: $moved loads of $port_name within $reach um moved to [$near getName], $removed idle buffers removed"
  return $moved
}
grd_local_port_loads tile_tready 30.0
estimate_parasitics -placement

# The top's registers sit behind 700 ps of tree, balanced to the kernel's
# insertion, and about 2,500 endpoints missed hold by up to 112 ps: the HB
# delay cells, which the platform's dont-use list bars, take the repair
# with fewer cells, and the buffer limit is raised above the stock 20%.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -max_buffer_percent 50

source [file join [file dirname [info script]] port_hold.tcl]
# Input pins other than vis_ get delay cells with 20 ps of margin while
# their setup slack stays over 30 ps; the vis_ pins, whose window is narrow,
# get theirs from grd_vis_window.
puts "GRD: [grd_port_hold_fix 20 8 HB1xp67_ASAP7_75t_R 30] delay cells at input-pin registers"
puts "GRD: [grd_block_hold_fix $::env(HOLD_SLACK_MARGIN) 6 HB1xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R 40 60] delay cells at partition outputs"
# The vis_ pins' window, timed as sign-off times it (port_hold.tcl)
grd_vis_window 25.0 4 0

# Electrical repair after the hold cells, which keep their place
repair_design_helper

set result [catch { detailed_placement } message]
if {$result != 0} {
  error "detailed placement after the tree's repair failed: $message"
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# The stock repair at global route must not meet kept hold cells
grd_release_hold_cells
