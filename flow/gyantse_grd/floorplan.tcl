# ============================================================================
# floorplan.tcl : partition and FIFO macro placement
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set geometry [grd_geometry]
set block    [ord::get_db_block]
set dbu      [grd_dbu]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set partitions [grd_partitions]
dict for {slot inst} $partitions {
  lassign [dict get $geometry slots $slot] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "GRD: %-8s %-10s %-4s at %.3f %.3f .. %.3f %.3f" $slot [$inst getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[$box xMax] > [expr {round([dict get $geometry die_w] * $dbu)}] ||
      [$box yMax] > [expr {round([dict get $geometry die_h] * $dbu)}]} {
    error "GRD: [$inst getName] ends outside the die"
  }
}

# Channels between facing partitions, after place_macro's track snap
set limit [expr {round([grd_plan channel] * $dbu)}]
set boxes {}
dict for {slot inst} $partitions {
  set box [$inst getBBox]
  lappend boxes [list $slot [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach first $boxes {
  foreach second $boxes {
    lassign $first  name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {min($ay1, $by1) > max($ay0, $by0) && $bx0 >= $ax1} {
      set gap [expr {$bx0 - $ax1}]
    } elseif {min($ax1, $bx1) > max($ax0, $bx0) && $by0 >= $ay1} {
      set gap [expr {$by0 - $ay1}]
    } else {
      continue
    }
    if {$gap > 2 * $limit} continue
    puts [format "GRD: channel %s to %s %.3f um" $name_a $name_b [expr {$gap / double($dbu)}]]
    if {$gap > $limit} {
      error "GRD: channel $name_a to $name_b is [expr {$gap / double($dbu)}] um, over [grd_plan channel] um"
    }
  }
}

# ----------------------------------------------------------------------------
# FIFO macro
# ----------------------------------------------------------------------------
# South-west corner of the top region, mirrored so that its pins (west edge
# of the view) face the region's logic; lane buses enter higher up.
set fifo_insts [grd_instances_of [grd_plan fifo_master]]
if {[llength $fifo_insts] != 1} {
  error "GRD: expected one [grd_plan fifo_master], found [llength $fifo_insts]"
}
set fifo       [lindex $fifo_insts 0]
set top_region [dict get $geometry top_region]
place_macro -macro_name [$fifo getName] -location [lrange $top_region 0 1] -orientation MY
$fifo setPlacementStatus FIRM
