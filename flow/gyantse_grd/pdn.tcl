# ============================================================================
# pdn.tcl : top power grid joining the partitions from M7
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap plan (um)
# ----------------------------------------------------------------------------
set rail_width    0.018
set rail_pitch    [lindex [grd_site_size] 1]
# M5 to M7 come from straps.tcl, which the pin placement reads too.
source [file join [file dirname [info script]] straps.tcl]
foreach layer {M5 M6 M7} {
  set name [string tolower $layer]
  foreach key {width spacing pitch offset} {
    set ${name}_$key [grd_strap $layer $key]
  }
}

# pdngen's default V6 arrays stand 34 nm apart where the deck wants 45.
set v6_cut_pitch  {0.08 0.08}

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# Rails and M5/M6 follow the top's rows (channels, top region, east strip);
# M7 crosses the whole die and is the grid's pin layer.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Their M6 supply pins take the top's M7 straps, nothing else.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells [list [grd_plan lane_master] [grd_plan kernel_master]] \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch

# ----------------------------------------------------------------------------
# FIFO macro
# ----------------------------------------------------------------------------
# Only one top M5 pair crosses the macro's 8.4 um, so its M4 supply stripes
# reached the grid through one via each, and the far ends read 2.7% of drop.
# Pairs every 1.62 um over the macro, clear of its pin edge, take the
# stripes to the M6 straps.
set fifo_pitch     1.62
set fifo_clearance 0.6
set fifo_inst      [lindex [grd_instances_of [grd_plan fifo_master]] 0]
set fifo_dbu       [[ord::get_db_block] getDbUnitsPerMicron]
set fifo_width     [expr {([[$fifo_inst getBBox] xMax] - [[$fifo_inst getBBox] xMin]) / double($fifo_dbu)}]
set fifo_halo      $::env(MACRO_ROWS_HALO_X)
set fifo_pair      [expr {2 * $m5_width + $m5_spacing}]
set fifo_straps    [expr {int(floor(($fifo_width - 2 * $fifo_clearance - $fifo_pair) / $fifo_pitch)) + 1}]
# The pins sit on the macro's west edge in R0 and MX, on its east edge else.
# A macro grid's offsets count from the macro's edge, not from its halo.
if {[$fifo_inst getOrient] in {R0 MX}} {
  set fifo_offset [expr {$fifo_width - $fifo_clearance - $fifo_pair - ($fifo_straps - 1) * $fifo_pitch + $m5_width / 2.0}]
} else {
  set fifo_offset [expr {$fifo_clearance + $m5_width / 2.0}]
}

define_pdn_grid -name fifo -voltage_domains CORE -macro \
  -cells [list [grd_plan fifo_master]] \
  -halo [lrepeat 4 $fifo_halo]
add_pdn_stripe -grid fifo -layer M5 -width $m5_width -spacing $m5_spacing -pitch $fifo_pitch \
  -offset $fifo_offset -number_of_straps $fifo_straps
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}
