# ============================================================================
# figures.tcl : area, cell, clock and channel figures of one level
# ============================================================================

proc fail {message} {
  puts "FIGURES FAIL $message"
  exit 1
}

proc write_figures {file level figures} {
  set stream [open $file w]
  puts $stream [format "%-40s %s" level $level]
  dict for {key value} $figures {
    puts $stream [format "%-40s %s" $key $value]
  }
  close $stream
}

source [file join [file dirname [info script]] floorplan_measures.tcl]

# ----------------------------------------------------------------------------
# Database step: start utilization and hold cells of an earlier stage
# ----------------------------------------------------------------------------
# Reads the database alone, without libraries or timing.
if {[info exists ::env(FIGURES_STEP)] && $::env(FIGURES_STEP) eq "database"} {
  foreach name {FIGURES_LEVEL FIGURES_ODB FIGURES_OUT FIGURES_VARIANT} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  if {![file readable $::env(FIGURES_ODB)]} {
    fail "missing database $::env(FIGURES_ODB)"
  }
  read_db $::env(FIGURES_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $::env(FIGURES_LEVEL)} {
    fail "$::env(FIGURES_ODB) holds no block $::env(FIGURES_LEVEL)"
  }
  set figures [hold_cell_counts $block]
  if {[catch { core_utilization $block } areas]} {
    fail "no utilization: $areas"
  }
  dict for {key value} $areas {
    dict set figures $key [format %.2f $value]
  }
  set variant $::env(FIGURES_VARIANT)
  if {![dict exists $::utilization_rules $variant]} {
    fail "no utilization rule for variant $variant"
  }
  lassign [dict get $::utilization_rules $variant] kind value tolerance
  dict set figures utilization_rule      $kind
  dict set figures utilization_goal      [format %.1f $value]
  dict set figures utilization_tolerance [format %.1f $tolerance]
  dict set figures utilization_pass      [lindex [utilization_verdict [dict get $areas utilization] $variant] 0]
  write_figures $::env(FIGURES_OUT) $::env(FIGURES_LEVEL) $figures
  puts "FIGURES DONE $::env(FIGURES_LEVEL) database"
  exit 0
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
# Channels between partitions and hold cells
# ----------------------------------------------------------------------------
set channels_over 0
set channels [partition_channels $blocks]
foreach channel $channels {
  lassign $channel axis first second width
  dict set figures channel_${axis}_${first}_$second [channel_um $width $dbu]
  if {[channel_over $width $dbu]} {
    incr channels_over
    puts "FIGURES channel $first - $second ($axis) [channel_um $width $dbu] um, over [format %.2f $::channel_limit_um] um"
  }
}
dict set figures channels         [llength $channels]
dict set figures channels_planned [expr {[llength $blocks] > 1 ? $::channel_count : 0}]
dict set figures channels_over    $channels_over
dict set figures channel_limit    [format %.2f $::channel_limit_um]
set figures [dict merge $figures [hold_cell_counts $block]]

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
  # The sink-class arrivals of the assembled design read these.
  if {[info exists ::env(FIGURES_NETLIST_OUT)]} {
    write_verilog $::env(FIGURES_NETLIST_OUT)
    estimate_parasitics -placement -spef_file $::env(FIGURES_SPEF_OUT)
  } else {
    estimate_parasitics -placement
  }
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
write_figures $::env(FIGURES_OUT) $level $figures
puts "FIGURES DONE $level"
exit 0
