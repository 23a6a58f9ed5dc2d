# ============================================================================
# blockages.tcl : placement and routing blockages over the partitions
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set geometry [grd_geometry]
set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set dbu      [grd_dbu]

# ----------------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------------
# Hard blockages over each partition and its halo keep top cells and repair
# buffers out of the partitions.
set halo     [grd_plan place_halo]
set die_w    [dict get $geometry die_w]
set die_h    [dict get $geometry die_h]
dict for {slot inst} [grd_partitions] {
  set box [$inst getBBox]
  set rect [list \
    [expr {max(0.0, [$box xMin] / double($dbu) - $halo)}] \
    [expr {max(0.0, [$box yMin] / double($dbu) - $halo)}] \
    [expr {min($die_w, [$box xMax] / double($dbu) + $halo)}] \
    [expr {min($die_h, [$box yMax] / double($dbu) + $halo)}]]
  odb::dbBlockage_create $block {*}[grd_rect_dbu $rect]
}

# A soft blockage keeps the global placer out of the east junction, where
# lane 1's drain and issue buses, the kernel's east broadcast and the centre
# channel meet. With 343 registers and 352 hold buffers placed in its 12 x 32
# um, detailed routing held at 680 violations there once it was kept off M8.
# Repair and legalisation may still place cells in it.
set junction [list \
  [expr {[lindex [dict get $geometry top_region] 2] - 14.0}] \
  [expr {[dict get $geometry channel_y0] - 10.0}] \
  [expr {[dict get $geometry east_x] + 2.0}] \
  [expr {[dict get $geometry north_y] + 18.0}]]
set soft [odb::dbBlockage_create $block {*}[grd_rect_dbu $junction]]
$soft setSoft
puts [format "GRD: soft placement blockage %.2f %.2f %.2f %.2f um" {*}$junction]

# The global placer keeps out of the east channel and the centre channel
# east of it, which carry the drain and tile streams. Run
# 13 placed 715 um2 of top cells there (28 to 30% of their area: drain FIFO
# entries, their hold cells and muxes) while the top region held 12%; global
# route then overflowed on 223 horizontal gcell edges at x 270 to 290 um, y
# 120 to 170 um, where u_lane1's drain pins, the 256-bit tile stream and those
# cells' own nets meet, and detailed routing took M6 wires into u_lane1. The
# drain FIFO's home is the top region and the east strip. The blockages are
# soft: hard ones left the repair's wire buffers on the 163 um of the centre
# channel with no legal site in reach (DPL-0036 in detailed placement), and
# repair and legalisation may still place cells there.
#
# The west channel beside the kernel is kept clear the same way: with 1,500
# top cells placed there (the APB read multiplexers among them), nets from
# the top region to them went through the kernel's west edge, and detailed
# routing held at about 40 violations there and at the APB pins (run 14).
set route_only [list \
  [list [expr {[dict get $geometry centre_x] - [dict get $geometry channel_x]}] [dict get $geometry north_y] \
        [dict get $geometry centre_x] $die_h] \
  [list [lindex [dict get $geometry top_region] 2] 0.0 [dict get $geometry east_x] $die_h] \
  [list [dict get $geometry east_x] [dict get $geometry channel_y0] \
        [dict get $geometry strip_x] [dict get $geometry north_y]]]
foreach rect $route_only {
  [odb::dbBlockage_create $block {*}[grd_rect_dbu $rect]] setSoft
  puts [format "GRD: soft placement blockage on the channel %.2f %.2f %.2f %.2f um" {*}$rect]
}

# ----------------------------------------------------------------------------
# Routing obstructions
# ----------------------------------------------------------------------------
# Obstructions on M1-M6 over each partition, pulled in from its outline so
# that the pins on its edge stay reachable. Only M7 crosses the partitions.
# The cuts below M7 are blocked too: the fourth pass left two shorts to VSS
# at the east junction, a V6 and an M6 wire about 1.1 um inside the kernel
# and u_lane1, where the router had reached an edge pin from above, through
# the partitions' own M6 straps.
set blocked_layers {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6}
set keepout        [grd_plan route_keepout]

dict for {slot inst} [grd_partitions] {
  set box  [$inst getBBox]
  set rect [grd_rect_dbu [list \
    [expr {[$box xMin] / double($dbu) + $keepout}] \
    [expr {[$box yMin] / double($dbu) + $keepout}] \
    [expr {[$box xMax] / double($dbu) - $keepout}] \
    [expr {[$box yMax] / double($dbu) - $keepout}]]]
  foreach layer_name $blocked_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$rect
  }
}
puts "GRD: routing obstructions on $blocked_layers over [dict size [grd_partitions]] partitions"
