# ============================================================================
# check_floorplan.tcl : floorplan, scan and layer targets of a placed level
# ============================================================================
# openroad -exit -no_init -no_splash scripts/check_floorplan.tcl, with LEVEL
# (grd_lane, grd_kernel or gyantse_grd), ODB (a placed database), STAGE
# (global or detailed), CONFIG (the level's flow config.mk) and optionally
# VARIANT (base or narrowed, base if unset) in the environment. Prints one
# line a target and ends with CHECK PASS or CHECK FAIL.

foreach name {LEVEL ODB CONFIG STAGE} {
  if {![info exists ::env($name)]} {
    puts "CHECK FAIL $name is not set"
    exit 1
  }
}
set level   $::env(LEVEL)
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set failed  0
source [file join [file dirname [info script]] floorplan_measures.tcl]

proc verdict {ok text} {
  global failed
  if {$ok} {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr failed
  }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set halo_um          1.0
set legal_orients    {R0 MY MX R180}
set top_layer        [dict create grd_lane M6 grd_kernel M6 gyantse_grd M7]
set unscanned_cells  {DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_SL}

if {$::env(STAGE) ni {global detailed}} {
  puts "CHECK FAIL unknown stage $::env(STAGE)"
  exit 1
}
if {![dict exists $top_layer $level]} {
  puts "CHECK FAIL unknown level $level"
  exit 1
}
if {![file exists $::env(ODB)] || ![file exists $::env(CONFIG)]} {
  puts "CHECK FAIL missing $::env(ODB) or $::env(CONFIG)"
  exit 1
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
puts "$level: die [format %.1f [expr {$die_x1 - $die_x0}]] x [format %.1f [expr {$die_y1 - $die_y0}]] um"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# A partition's target is set by its variant. The top holds the partitions
# as macros, so its own figure is no target.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set areas [core_utilization $block]
if {$level eq "gyantse_grd"} {
  puts [format "        utilization %.1f%% with the partitions as macros, no target at the top" \
    [dict get $areas utilization]]
} else {
  verdict {*}[utilization_verdict [dict get $areas utilization] $variant]
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------
if {$level eq "gyantse_grd"} {
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] in {grd_lane grd_kernel}} {
      lappend partitions $inst
    }
  }
  verdict [expr {[llength $partitions] == 5}] "partition instances ([llength $partitions] of 5)"
  set channels [partition_channels $partitions]
  verdict [expr {[llength $channels] == $::channel_count}] \
    "channels between facing partitions ([llength $channels] of $::channel_count)"
  foreach channel $channels {
    lassign $channel axis first second width
    verdict [expr {![channel_over $width $dbu]}] \
      "channel $first - $second ($axis) [channel_um $width $dbu] um, at most [format %.2f $::channel_limit_um] um"
  }
}

# ----------------------------------------------------------------------------
# Macro orientation and keep-outs
# ----------------------------------------------------------------------------
# The keep-out is the rows cut around each macro. Cells are held to it only
# once they are legalized.
set dbu_halo [expr {int($halo_um * $dbu)}]
set row_overlaps 0
set crowded 0
foreach inst $macros {
  set orient [$inst getOrient]
  verdict [expr {$orient in $legal_orients}] "[$inst getName] orientation $orient"
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $dbu_halo}]
  set y0 [expr {[$box yMin] - $dbu_halo}]
  set x1 [expr {[$box xMax] + $dbu_halo}]
  set y1 [expr {[$box yMax] + $dbu_halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
      incr row_overlaps
    }
  }
  if {$::env(STAGE) ne "detailed"} continue
  foreach other [$block getInsts] {
    set master [$other getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1 && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
      incr crowded
    }
  }
}
verdict [expr {$row_overlaps == 0}] "no row within $halo_um um of a macro ($row_overlaps found)"
if {$::env(STAGE) eq "detailed"} {
  verdict [expr {$crowded == 0}] "no standard cell within $halo_um um of a macro ($crowded found)"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1 dbu
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set side interior
      if {abs($x - $die_x0) < 1.0} { set side west }
      if {abs($x - $die_x1) < 1.0} { set side east }
      if {abs($y - $die_y0) < 1.0} { set side south }
      if {abs($y - $die_y1) < 1.0} { set side north }
      lappend found [list $side $x $y]
    }
  }
  return $found
}

# Each rule: a pin pattern, its side, and a y range (um) or {} for any.
set height [expr {$die_y1 - $die_y0}]
switch $level {
  grd_lane {
    set rules [list [list * east [list $die_y0 [expr {$die_y0 + 0.75 * $height}]]]]
  }
  grd_kernel {
    set rules [list [list kbc_west_* west {}] [list kbc_east_* east {}] [list * south {}]]
  }
  gyantse_grd {
    # vis_ and tile_ windows common to both revisions
    set rules [list \
      [list vis_* west {134.6 139.9}] \
      [list tile_* east [list $die_y0 269.1]] \
      [list {p[a-z]*} north {}] \
      [list * south {}]]
  }
}

set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set sig [$bterm getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} continue
  set name [$bterm getName]
  foreach rule $rules {
    lassign $rule pattern side range
    if {![string match $pattern $name]} continue
    foreach place [pin_side $bterm] {
      lassign $place where x y
      incr checked
      set ok [expr {$where eq $side}]
      if {$ok && [llength $range]} {
        set ok [expr {$y >= [lindex $range 0] && $y <= [lindex $range 1]}]
      }
      if {!$ok} {
        incr misplaced
        if {$misplaced <= 10} {
          puts "        $name at ([format %.2f $x], [format %.2f $y]) on $where, expected $side $range"
        }
      }
    }
    break
  }
}
verdict [expr {$checked > 0 && $misplaced == 0}] "pin sides ($checked pins, $misplaced misplaced)"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Every flop is a scan flop except the reset synchronizers, which have an
# asynchronous reset that no scan flop of the kit offers.
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan
  } elseif {[string match DFF* $name] || [string match DHL* $name]} {
    if {$name ni $unscanned_cells} {
      incr plain
      if {$plain <= 5} { puts "        plain flop [$inst getName] ($name)" }
    }
  }
}
verdict [expr {$scan > 0 && $plain == 0}] "scan flops ($scan scan, $plain plain)"

# ----------------------------------------------------------------------------
# Routing layers of the flow settings
# ----------------------------------------------------------------------------
set stream [open $::env(CONFIG) r]
set settings [read $stream]
close $stream
set wanted [dict get $top_layer $level]
set layer ""
regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $settings -> layer
verdict [expr {$layer eq $wanted}] "MAX_ROUTING_LAYER $layer, target $wanted"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failed} {
  puts "CHECK FAIL $level: $failed targets missed"
  exit 1
}
puts "CHECK PASS $level"
exit 0
