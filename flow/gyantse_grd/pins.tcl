# ============================================================================
# pins.tcl : top-level pin placement by port group
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] straps.tcl]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# group {edge layers patterns}; layers alternate pin by pin. APB pins sit at
# the north mouth of the channel west of the kernel: over the kernel the top
# has no horizontal layer left to reach the channels.
set ::grd_pin_groups {
  visibility {west  {M4 M6} {vis_*}}
  tile       {east  {M4 M6} {tile_*}}
  core       {south {M5}    {scan_in* scan_en clk rst_n scan_out*}}
  apb        {north {M5 M7} {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}}
}

set ::grd_pin_spacing_tracks 2
set ::grd_pin_depth          0.3
set ::grd_tile_window        64.0

# ----------------------------------------------------------------------------
# Utilities
# ----------------------------------------------------------------------------
proc grd_port_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name -1]
}

proc grd_port_compare {a b} {
  lassign [grd_port_key $a] base_a index_a
  lassign [grd_port_key $b] base_b index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {$index_a - $index_b}]
}

# Ports matching the patterns, in pattern order, buses by index
proc grd_ports_matching {patterns taken_name} {
  upvar 1 $taken_name taken
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && ![info exists taken($name)]} {
        lappend matched $name
        set taken($name) 1
      }
    }
    lappend ports {*}[lsort -command grd_port_compare $matched]
  }
  return $ports
}

# Track coordinates (um) of a layer across the edge, inside [low, high]
proc grd_tracks {layer_name edge low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "GRD: no tracks on $layer_name"
  }
  set dbu [grd_dbu]
  set coordinates [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  # A pin's route leaves it along the layer's direction, so a track that runs
  # into a strap of the same layer has no way out: run 14 left M7 pins of the
  # APB group and M6 pins of vis_ against the straps, 20 of its last
  # detailed-routing violations. Tracks within clearance of a strap are left out,
  # and so are tracks beside a rail's via stack (grd_rail_hazards).
  set core   [[ord::get_db_block] getCoreArea]
  set origin [expr {($edge in {west east} ? [$core yMin] : [$core xMin]) / double($dbu)}]
  set clearance [expr {[$layer getSpacing] / double($dbu) + [$layer getWidth] / 2.0 / $dbu + 0.1}]
  set spans [grd_strap_spans $layer_name $origin $low $high]
  set rails [grd_rail_hazards $layer_name $edge $low $high]
  set found {}
  foreach value $coordinates {
    set um [expr {$value / double($dbu)}]
    if {$um < $low || $um > $high} continue
    set clear 1
    foreach span $spans {
      lassign $span span_low span_high
      if {$um > $span_low - $clearance && $um < $span_high + $clearance} {
        set clear 0
        break
      }
    }
    foreach span $rails {
      lassign $span span_low span_high
      if {$um > $span_low && $um < $span_high} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend found $um
    }
  }
  return $found
}

# Rails reach the M5 straps through via stacks whose M3 and M4 pads span the
# strap. The grid step leaves out a stack whose pad would come within spacing
# of a pin, and that rail then reaches the grid from one side only, so that
# the cells at its far end see the larger drop. Pins on M3 or M4 at the west
# or east edge therefore keep off the rails of the M5 straps within their
# reach. Returns the spans (um, across the edge) that such a pin's track must
# avoid, taking a pad as two widths of the layer across the rail (pdngen's
# pads on M4 are 34 and 46 nm here).
proc grd_rail_hazards {layer_name edge low high} {
  if {$layer_name ni {M3 M4} || $edge ni {west east} || ![dict exists $::grd_straps M5]} {
    return {}
  }
  set block [ord::get_db_block]
  set dbu   [grd_dbu]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width   [expr {[$layer getWidth] / double($dbu)}]
  set spacing [expr {[$layer getSpacing] / double($dbu)}]
  set die     [$block getDieArea]
  set core    [$block getCoreArea]
  if {$edge eq "west"} {
    set pin_low  [expr {[$die xMin] / double($dbu)}]
    set pin_high [expr {$pin_low + $::grd_pin_depth}]
  } else {
    set pin_high [expr {[$die xMax] / double($dbu)}]
    set pin_low  [expr {$pin_high - $::grd_pin_depth}]
  }
  # Straps within reach, VSS and VDD in turn (straps.tcl: VSS first).
  set nets {}
  set index 0
  foreach span [grd_strap_spans M5 [expr {[$core xMin] / double($dbu)}] \
                  [expr {$pin_low - 1.0}] [expr {$pin_high + 1.0}]] {
    lassign $span span_low span_high
    if {$span_low < $pin_high + $spacing && $span_high > $pin_low - $spacing} {
      lappend nets [expr {$index % 2 == 0 ? "VSS" : "VDD"}]
    }
    incr index
  }
  if {$nets eq ""} {
    return {}
  }
  # Which rail of a row is VSS: read from a core cell's VSS pin in R0.
  set vss_bottom ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} continue
      set site [$master getSite]
      if {$site eq "NULL" || [$site getName] ne $::env(PLACE_SITE)} continue
      set mterm [$master findMTerm VSS]
      if {$mterm eq "NULL"} continue
      set box [$mterm getBBox]
      set vss_bottom [expr {([$box yMin] + [$box yMax]) / 2 < [$master getHeight] / 2}]
      break
    }
    if {$vss_bottom ne ""} break
  }
  if {$vss_bottom eq ""} {
    error "GRD: no core cell with a VSS pin on site $::env(PLACE_SITE)"
  }
  set half [expr {$width + $spacing + $width / 2.0}]
  set hazards {}
  foreach row [$block getRows] {
    set box    [$row getBBox]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top    [expr {[$box yMax] / double($dbu)}]
    set flipped [expr {[$row getOrient] in {MX R180}}]
    set vss_at_bottom [expr {$vss_bottom != $flipped}]
    foreach net $nets {
      set y [expr {($net eq "VSS") == $vss_at_bottom ? $bottom : $top}]
      if {$y < $low - $half || $y > $high + $half} continue
      lappend hazards [list [expr {$y - $half}] [expr {$y + $half}]]
    }
  }
  return $hazards
}

# Spreads the ports evenly over the window, alternating layers, each pin on
# a track of its layer with at least the set spacing to its neighbours.
proc grd_place_group {ports edge layers low high geometry} {
  set count      [llength $ports]
  set layer_count [llength $layers]
  set per_layer  [expr {int(ceil($count / double($layer_count)))}]
  set die_w      [dict get $geometry die_w]
  set die_h      [dict get $geometry die_h]

  foreach layer $layers {
    set tracks [grd_tracks $layer $edge $low $high]
    set stride [expr {[llength $tracks] / $per_layer}]
    if {$stride < $::grd_pin_spacing_tracks} {
      error "GRD: $count pins do not fit on the $edge edge between $low and $high um on $layers"
    }
    set start [expr {([llength $tracks] - ($per_layer - 1) * $stride - 1) / 2}]
    set free($layer) {}
    for {set k 0} {$k < $per_layer} {incr k} {
      lappend free($layer) [lindex $tracks [expr {$start + $k * $stride}]]
    }
  }

  set tech [ord::get_db_tech]
  set dbu  [grd_dbu]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % $layer_count}]]
    set slot  [lindex $free($layer) [expr {$index / $layer_count}]]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set half  [expr {$::grd_pin_depth / 2.0}]
    switch $edge {
      west  { set location [list $half $slot];                      set size [list $::grd_pin_depth $width] }
      east  { set location [list [expr {$die_w - $half}] $slot];    set size [list $::grd_pin_depth $width] }
      south { set location [list $slot $half];                      set size [list $width $::grd_pin_depth] }
      north { set location [list $slot [expr {$die_h - $half}]];    set size [list $width $::grd_pin_depth] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "GRD: %-3d pins on the %-5s edge, %.2f..%.2f um, %s" $count $edge $low $high $layers]
}

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------
set geometry   [grd_geometry]
set top_region [dict get $geometry top_region]
set margin     [grd_plan pin_margin]
set tile_mid   [dict get $geometry tile_centre_y]
set tile_half  [expr {$::grd_tile_window / 2.0}]

set windows [dict create \
  visibility [dict get $geometry vis_window] \
  tile       [list [expr {max($margin, $tile_mid - $tile_half)}] \
                   [expr {min([dict get $geometry tile_limit_y], $tile_mid + $tile_half)}]] \
  core       [list [expr {[lindex $top_region 0] + $margin}] [expr {[lindex $top_region 2] - $margin}]] \
  apb        [list [expr {[dict get $geometry centre_x] - [dict get $geometry channel_x] + $margin}] \
                   [expr {[dict get $geometry centre_x] - $margin}]]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
array set taken {}
dict for {group spec} $::grd_pin_groups {
  lassign $spec edge layers patterns
  set ports [grd_ports_matching $patterns taken]
  if {$ports eq ""} {
    error "GRD: no port matches the $group group"
  }
  grd_place_group $ports $edge $layers {*}[dict get $windows $group] $geometry
}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![info exists taken([$bterm getName])] && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne ""} {
  error "GRD: ports in no pin group: $unplaced"
}
