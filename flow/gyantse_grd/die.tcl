# ============================================================================
# die.tcl : die and core area from the partition abstracts
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set geometry [grd_geometry]
set die_w    [dict get $geometry die_w]
set die_h    [dict get $geometry die_h]

# Partitions sit flush with the die edge. The core stops one row short of
# the south and north edges: a rail on the die edge loses its vias, which
# leaves the first row without ground.
set row_h    [dict get $geometry row_height]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $row_h $die_w [expr {$die_h - $row_h}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts "GRD: die $::env(DIE_AREA)"
dict for {key value} $geometry {
  if {$key ne "slots"} {
    puts [format "GRD: %-16s %s" $key $value]
  }
}

# Scan flops ahead of the tie repair, which then gives each scan input its own
# tie cell. The reset synchronizers have no scan twin and stay as they are.
# The narrowed revision reads the base's stitched netlist, which holds them.
if {[dict get $geometry revision] eq "base"} {
  source [file join [file dirname [info script]] .. lib scan.tcl]
  replace_scan_flops scan_en TIELOx1_ASAP7_75t_R L
}
