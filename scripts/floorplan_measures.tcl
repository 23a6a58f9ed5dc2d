# ============================================================================
# floorplan_measures.tcl : utilization, channels and hold cells of a database
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Start utilization by variant. The base revision's 50% is the plan's
# target, to be met within one point either way; the narrowed revision's 56%
# is a ceiling only, since it keeps the base netlist on shorter rows.
set ::utilization_rules {
  base     {target 50.0 1.0}
  narrowed {ceiling 56.0 0.0}
}
set ::channel_limit_um 12.00
set ::channel_count    4

# Returns {ok text} for a utilization (%) against the variant's rule.
proc utilization_verdict {utilization variant} {
  if {![dict exists $::utilization_rules $variant]} {
    return [list 0 "no utilization rule for variant $variant"]
  }
  lassign [dict get $::utilization_rules $variant] kind value tolerance
  set difference [expr {$utilization - $value}]
  set shown [format "utilization %.2f%%" $utilization]
  if {$kind eq "target"} {
    set ok [expr {abs($difference) <= $tolerance + 1e-9}]
    return [list $ok [format "%s, target %.1f%% +/- %.1f (%+.2f points, %s)" $shown $value $tolerance $difference $variant]]
  }
  set ok [expr {$utilization <= $value + 1e-9}]
  return [list $ok [format "%s, at most %.1f%% (%+.2f points, %s)" $shown $value $difference $variant]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard cells and macros over the core, as the plan and the flow's cell
# census count it. Taps, fill and decap are left out of the share; the
# share with taps is given beside it. Returns a dict of areas (um2) and
# shares (%).
proc core_utilization {block} {
  set dbu [$block getDefUnits]
  set cells 0.0
  set taps  0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    error "empty core area"
  }
  return [dict create cell_area $cells tap_area $taps macro_area $macros core_area $core_area \
    utilization [expr {100.0 * ($cells + $macros) / $core_area}] \
    utilization_taps [expr {100.0 * ($cells + $taps + $macros) / $core_area}]]
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------
proc span {box axis} {
  if {$axis eq "x"} {
    return [list [$box xMin] [$box xMax]]
  }
  return [list [$box yMin] [$box yMax]]
}

proc overlap {first second} {
  lassign $first first_low first_high
  lassign $second second_low second_high
  return [list [expr {max($first_low, $second_low)}] [expr {min($first_high, $second_high)}]]
}

proc is_open {range} {
  return [expr {[lindex $range 0] < [lindex $range 1]}]
}

# Two partitions face each other when their boxes overlap across the gap and
# no third partition stands in it. A gap over twice the limit is a region
# (the top's own, between the south lanes), not a channel; a channel pushed
# that wide drops out of the count instead. Returns {axis first second width}
# per channel, names sorted and the width in database units.
proc partition_channels {blocks} {
  set widest [expr {2 * round($::channel_limit_um * [[ord::get_db_block] getDefUnits])}]
  set channels {}
  for {set i 0} {$i < [llength $blocks]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
      set first  [lindex $blocks $i]
      set second [lindex $blocks $j]
      set a [$first getBBox]
      set b [$second getBBox]
      set axis ""
      foreach {gap_axis across_axis} {x y y x} {
        set across [overlap [span $a $across_axis] [span $b $across_axis]]
        set along  [overlap [span $a $gap_axis] [span $b $gap_axis]]
        if {[is_open $across] && ![is_open $along]} {
          set axis $gap_axis
          break
        }
      }
      if {$axis eq ""} continue

      # The gap runs from the nearer edge of one box to the nearer edge of the other.
      set gap [list [lindex $along 1] [lindex $along 0]]
      set blocked 0
      foreach other $blocks {
        if {$other eq $first || $other eq $second} continue
        set box [$other getBBox]
        if {[is_open [overlap [span $box $axis] $gap]] && [is_open [overlap [span $box $across_axis] $across]]} {
          set blocked 1
        }
      }
      if {$blocked} continue
      set width [expr {[lindex $gap 1] - [lindex $gap 0]}]
      if {$width > $widest} continue

      set names [lsort [list [$first getName] [$second getName]]]
      lappend channels [list $axis {*}$names $width]
    }
  }
  return $channels
}

# Width in um with every digit the database holds, at least two decimals.
proc channel_um {width dbu} {
  set text [format %.4f [expr {double($width) / $dbu}]]
  regsub {0{1,2}$} $text "" text
  return $text
}

proc channel_over {width dbu} {
  return [expr {$width > round($::channel_limit_um * $dbu)}]
}

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------
# The stock repair names its buffers hold<N>; the top's own fixes name theirs
# port_hold_<round>_<N> at input-pin registers (counted with them, the
# macro_hold_<round>_<N> cells at the FIFO macro's inputs) and
# block_hold_<round>_<N> at partition outputs, where a block_hold_<round>_<N>_drive buffer may follow
# to drive the loads. The drivers add no delay and stay out of the total. HB
# masters are counted apart, since the partitions' stock repair uses buffers
# and the top's uses HB delay cells.
proc hold_cell_counts {block} {
  set counts [dict create hold_repair 0 hold_port 0 hold_block 0 hold_drive 0 hold_hb 0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set leaf [lindex [split $name /] end]
    if {[regexp {^hold[0-9]+$} $leaf]} {
      dict incr counts hold_repair
    } elseif {[regexp {^(port|macro)_hold_[0-9]+_[0-9]+$} $leaf]} {
      dict incr counts hold_port
    } elseif {[regexp {^block_hold_[0-9]+_[0-9]+$} $leaf]} {
      dict incr counts hold_block
    } elseif {[regexp {^block_hold_[0-9]+_[0-9]+_drive$} $leaf]} {
      dict incr counts hold_drive
    }
    if {[regexp {^HB[0-9]} [[$inst getMaster] getName]]} {
      dict incr counts hold_hb
    }
  }
  dict set counts hold_total [expr {[dict get $counts hold_repair] + [dict get $counts hold_port] \
    + [dict get $counts hold_block]}]
  return $counts
}
