# ============================================================================
# figures.tcl : area, cell, clock and channel figures of one level
# ============================================================================

proc fail {message} {
  puts "FIGURES FAIL $message"
  exit 1
}

foreach name {FIGURES_LEVEL FIGURES_ODB FIGURES_LIBS FIGURES_SDC FIGURES_PARASITICS FIGURES_OUT FIGURES_PARTITIONS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set level      $::env(FIGURES_LEVEL)
set partitions $::env(FIGURES_PARTITIONS)
set physical_cells {^(TAPCELL|FILLER|DECAP)\S*_ASAP7_75t_(R|L|SL)$}

# ----------------------------------------------------------------------------
# Libraries, database and parasitics
# ----------------------------------------------------------------------------
set stream [open $::env(FIGURES_LIBS)]
set libraries [split [string trim [read $stream]]]
close $stream
foreach library $libraries {
  if {![file readable $library]} {
    fail "missing library $library"
  }
  read_liberty $library
}
if {![file readable $::env(FIGURES_ODB)]} {
  fail "missing database $::env(FIGURES_ODB)"
}
read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  fail "$::env(FIGURES_ODB) holds no block $level"
}

# ----------------------------------------------------------------------------
# Cells and areas
# ----------------------------------------------------------------------------
set dbu [$block getDefUnits]
proc area_um2 {box} {
  global dbu
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

set counts [dict create cells 0 logic 0 physical 0 slvt 0 macros 0 partitions 0]
set cell_area      0.0
set macro_area     0.0
set partition_area 0.0
set blocks         {}
set unplaced       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    if {$name in $partitions} {
      dict incr counts partitions
      set partition_area [expr {$partition_area + [area_um2 [$inst getBBox]]}]
      lappend blocks $inst
    } else {
      dict incr counts macros
      set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
    }
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  dict incr counts cells
  if {[regexp $physical_cells $name]} {
    dict incr counts physical
    continue
  }
  dict incr counts logic
  set cell_area [expr {$cell_area + [area_um2 [$inst getBBox]]}]
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}
if {$unplaced} {
  fail "$unplaced standard cells are not placed"
}
if {![dict get $counts logic]} {
  fail "no standard cells in $::env(FIGURES_ODB)"
}

# The top's own cells live in the core outside the partitions.
set core_area [area_um2 [$block getCoreArea]]
set free_area [expr {$core_area - $partition_area}]
if {$free_area <= 0} {
  fail "no free core area"
}

set figures [dict create]
dict set figures cells_all      [dict get $counts cells]
dict set figures cells_logic    [dict get $counts logic]
dict set figures cells_physical [dict get $counts physical]
dict set figures cells_slvt     [dict get $counts slvt]
dict set figures macros         [dict get $counts macros]
dict set figures partitions     [dict get $counts partitions]
dict set figures cell_area      [format %.1f $cell_area]
dict set figures macro_area     [format %.1f $macro_area]
dict set figures partition_area [format %.1f $partition_area]
dict set figures core_area      [format %.1f $core_area]
dict set figures free_area      [format %.1f $free_area]
dict set figures utilization_cells  [format %.1f [expr {100.0 * $cell_area / $free_area}]]
dict set figures utilization_macros [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $free_area}]]

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------
# Two partitions face each other when their boxes overlap across the gap
# and no third partition stands in it.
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

set channel_count 0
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

    set names [lsort [list [$first getName] [$second getName]]]
    set width [expr {double([lindex $gap 1] - [lindex $gap 0]) / $dbu}]
    dict set figures channel_${axis}_[join $names _] [format %.2f $width]
    incr channel_count
  }
}
if {[llength $blocks] > 1 && !$channel_count} {
  fail "no channel found between [llength $blocks] partitions"
}

# ----------------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------------
if {![file readable $::env(FIGURES_SDC)]} {
  fail "missing constraints $::env(FIGURES_SDC)"
}
if {[catch { read_sdc $::env(FIGURES_SDC) } message]} {
  fail "cannot read $::env(FIGURES_SDC): $message"
}
set_propagated_clock [all_clocks]

# Latency is nominal: the SDC's derates would stretch every arrival by 5%.
unset_timing_derate

if {$::env(FIGURES_PARASITICS) eq "placement"} {
  # A level's own wire settings source the platform's through PLATFORM_DIR.
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  if {[info exists ::env(FIGURES_LAYER_RC)] && $::env(FIGURES_LAYER_RC) ne ""} {
    source $::env(FIGURES_LAYER_RC)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  estimate_parasitics -placement
} else {
  if {![file readable $::env(FIGURES_PARASITICS)]} {
    fail "missing parasitics $::env(FIGURES_PARASITICS)"
  }
  read_spef $::env(FIGURES_PARASITICS)
}

set sinks [get_pins [all_registers -clock_pins]]
foreach inst [get_cells *] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects $inst] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock]} {
      lappend sinks $pin
    }
  }
}

set latencies [dict create]
set unclocked 0
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {![llength $clocks] || ![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr unclocked
    continue
  }
  foreach clock $clocks {
    dict lappend latencies [get_full_name $clock] $arrival
  }
}
if {![dict size $latencies]} {
  fail "no clock reaches a register or macro clock pin"
}
dict set figures clock_sinks_unclocked $unclocked
dict for {clock values} $latencies {
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set figures clock_${clock}_sinks [llength $values]
  dict set figures clock_${clock}_min   [format %.1f $minimum]
  dict set figures clock_${clock}_mean  [format %.1f $mean]
  dict set figures clock_${clock}_max   [format %.1f $maximum]
  dict set figures clock_${clock}_skew  [format %.1f [expr {$maximum - $minimum}]]
}

# ----------------------------------------------------------------------------
# Figures file
# ----------------------------------------------------------------------------
set stream [open $::env(FIGURES_OUT) w]
puts $stream [format "%-40s %s" level $level]
dict for {key value} $figures {
  puts $stream [format "%-40s %s" $key $value]
}
close $stream
puts "FIGURES DONE $level"
exit 0
