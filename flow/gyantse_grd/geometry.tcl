# ============================================================================
# geometry.tcl : top floorplan coordinates from the partition abstracts
# ============================================================================

# ----------------------------------------------------------------------------
# Plan parameters (um)
# ----------------------------------------------------------------------------
set ::grd_plan {
  lane_master      grd_lane
  kernel_master    grd_kernel
  fifo_master      fakeregfile_64x64
  base_die_height  280.8
  channel          12.0
  east_strip       12.0
  narrowed_ratio   0.96
  pin_margin       0.5
  route_keepout    0.6
  place_halo       1.0
  macro_snap       0.1
}

# Corner lanes: lane index {column row orientation}
set ::grd_lane_slots {
  0 {west  north R0}
  1 {east  north MY}
  2 {west  south MX}
  3 {east  south R180}
}

# ----------------------------------------------------------------------------
# Utilities
# ----------------------------------------------------------------------------
proc grd_plan {key} {
  return [dict get $::grd_plan $key]
}

proc grd_dbu {} {
  return [[ord::get_db] getDbuPerMicron]
}

proc grd_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "GRD: master $name is not loaded"
  }
  set dbu [grd_dbu]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc grd_site_size {} {
  set site ""
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
  }
  if {$site eq "" || $site eq "NULL"} {
    error "GRD: site $::env(PLACE_SITE) not found"
  }
  set dbu [grd_dbu]
  return [list [expr {[$site getWidth] / double($dbu)}] [expr {[$site getHeight] / double($dbu)}]]
}

proc grd_snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc grd_snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# Returns a dict of named coordinates. Columns: west lanes, channel, centre
# (kernel north, top region south), channel, east lanes, east strip. Rows:
# south lanes, centre channel, north lanes. Widths snap to the site, heights
# to the row, so that rows and macros share one grid.
proc grd_geometry {} {
  lassign [grd_site_size] site_width row_height
  lassign [grd_master_size [grd_plan lane_master]] lane_width lane_height
  lassign [grd_master_size [grd_plan kernel_master]] kernel_width kernel_height

  # Channels round down, and leave room for place_macro, which may move a
  # partition by one track to put its pins on tracks. The width that they
  # give up goes to the east strip, so the outline stays.
  set channel   [expr {[grd_plan channel] - [grd_plan macro_snap]}]
  set channel_x [grd_snap_down $channel $site_width]
  set channel_y [grd_snap_down $channel $row_height]
  set strip     [expr {[grd_snap_up [grd_plan east_strip] $site_width] \
                   + 2 * ([grd_snap_up [grd_plan channel] $site_width] - $channel_x)}]
  set lane_w    [grd_snap_up $lane_width $site_width]
  set centre_w  [grd_snap_up $kernel_width $site_width]

  # Rows follow the revision's die height, not the partitions, which may
  # already be sized for the narrowed die. One empty row at the south and
  # north die edges keeps the outer rails and their vias on the die.
  set edge      $row_height
  set rows      {}
  set heights   {}
  foreach revision {base narrowed} {
    set target [expr {[grd_plan base_die_height] * ($revision eq "narrowed" ? [grd_plan narrowed_ratio] : 1.0)}]
    dict set heights $revision [grd_snap_down $target $row_height]
    dict set rows $revision [grd_snap_down [expr {([dict get $heights $revision] - $channel_y - 2 * $edge - [grd_plan macro_snap]) / 2.0}] $row_height]
  }
  set revision  [expr {[info exists ::env(GRD_REVISION)] ? $::env(GRD_REVISION) : "base"}]
  if {![dict exists $rows $revision]} {
    error "GRD: unknown revision $revision"
  }
  set row_h     [dict get $rows $revision]
  if {$row_h < max($lane_height, $kernel_height)} {
    error "GRD: partitions ([format %.2f [expr {max($lane_height, $kernel_height)}]] um) exceed the $revision row of [format %.2f $row_h] um"
  }

  set g [dict create site_width $site_width row_height $row_height revision $revision \
    lane_width $lane_width lane_height $lane_height \
    kernel_width $kernel_width kernel_height $kernel_height \
    channel_x $channel_x channel_y $channel_y row_h $row_h]

  # Columns
  dict set g west_x   0.0
  dict set g centre_x [expr {$lane_w + $channel_x}]
  dict set g east_x   [expr {$lane_w + $channel_x + $centre_w + $channel_x}]
  dict set g strip_x  [expr {[dict get $g east_x] + $lane_w}]
  dict set g die_w    [expr {[dict get $g strip_x] + $strip}]

  # Rows; place_macro moves a macro up to one M4 track to put its pins on tracks
  dict set g edge_y     $edge
  dict set g south_y    $edge
  dict set g channel_y0 [expr {$edge + $row_h}]
  dict set g north_y    [expr {$edge + $row_h + $channel_y}]
  dict set g die_h      [dict get $heights $revision]
  if {2 * $edge + 2 * $row_h + $channel_y + [grd_plan macro_snap] > [dict get $g die_h]} {
    error "GRD: the $revision rows do not fit its die height of [dict get $g die_h] um"
  }

  # Top-level regions {x0 y0 x1 y1}
  set cx [dict get $g centre_x]
  dict set g top_region  [list $cx $edge [expr {$cx + $centre_w}] [dict get $g channel_y0]]
  dict set g east_strip  [list [dict get $g strip_x] 0.0 [dict get $g die_w] [dict get $g die_h]]
  dict set g centre_channel [list 0.0 [dict get $g channel_y0] [dict get $g die_w] [dict get $g north_y]]

  # The vis_ window is the part of the centre channel that both revisions
  # share; tile_ pins stay below the narrowed die's top.
  set margin [grd_plan pin_margin]
  set low    [expr {$edge + max([dict get $rows base], [dict get $rows narrowed])}]
  set high   [expr {$edge + min([dict get $rows base], [dict get $rows narrowed]) + $channel_y}]
  dict set g vis_window   [list [expr {$low + $margin}] [expr {$high - $margin}]]

  # The tile_ window is centred on the base revision's channel in both
  # revisions, so that the east pins keep their coordinates.
  dict set g tile_centre_y [expr {$edge + [dict get $rows base] + $channel_y / 2.0}]
  dict set g tile_limit_y [expr {[grd_plan narrowed_ratio] * [grd_plan base_die_height] - $margin}]

  # Partition slots: name {x y orientation}, lower-left of the placed outline
  set slots {}
  dict for {index slot} $::grd_lane_slots {
    lassign $slot column row orientation
    set x [dict get $g [expr {$column eq "west" ? "west_x" : "east_x"}]]
    set y [expr {$row eq "north" ? [dict get $g north_y] : [dict get $g channel_y0] - $lane_height}]
    dict set slots lane$index [list $x $y $orientation]
  }
  dict set slots kernel [list $cx [dict get $g north_y] R0]
  dict set g slots $slots
  return $g
}

# ----------------------------------------------------------------------------
# Instances by query
# ----------------------------------------------------------------------------
proc grd_instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Returns {slot instance ...}: lanes by the index that ends their name.
proc grd_partitions {} {
  set found {}
  foreach inst [grd_instances_of [grd_plan lane_master]] {
    if {![regexp {lane(\d+)$} [$inst getName] -> index]} {
      error "GRD: lane instance [$inst getName] carries no index"
    }
    dict set found lane$index $inst
  }
  set kernels [grd_instances_of [grd_plan kernel_master]]
  if {[llength $kernels] != 1 || [dict size $found] != 4} {
    error "GRD: expected 4 lanes and 1 kernel, found [dict size $found] and [llength $kernels]"
  }
  dict set found kernel [lindex $kernels 0]
  return $found
}

proc grd_rect_dbu {rect} {
  set dbu [grd_dbu]
  set out {}
  foreach value $rect {
    lappend out [expr {round($value * $dbu)}]
  }
  return $out
}
