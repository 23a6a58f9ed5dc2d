# =============================================================================
# narrowed_macros.tcl : lane macro arrangement of the narrowed revision
# =============================================================================

# The base's arrangement (macros.tcl), then routing obstructions over the
# seams where a bank meets the cache above it. The banks abut the caches,
# leaving a 0.144 um slot between a bank's top and a cache's bottom. In the
# narrowed lane, whose strip under the banks is 9.2 um high against 14.8 in
# the base, detailed routing pushed wires through that slot at the corner of
# bank 6 and cache 3 (x 92.3 um, y 42.8 um) and stayed at 14 shorts and
# spacing violations there for 15 passes (run 14). No route fits the slot, so
# it is closed on the layers of the macros' pins and obstructions.
source [file join [file dirname [info script]] macros.tcl]

set seam_layers {M1 M2 M3 M4}
set seam_reach  0.5
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set seams 0
foreach bank [macro_instances fakeregfile_128x64] {
  set low [$bank getBBox]
  foreach cache [macro_instances fakeram_256x128] {
    set high [$cache getBBox]
    set gap [expr {[$high yMin] - [$low yMax]}]
    if {$gap <= 0 || $gap > round($seam_reach * $dbu)} continue
    set x0 [expr {max([$low xMin], [$high xMin]) - round($seam_reach * $dbu)}]
    set x1 [expr {min([$low xMax], [$high xMax]) + round($seam_reach * $dbu)}]
    if {$x1 <= $x0} continue
    foreach layer_name $seam_layers {
      odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 [$low yMax] $x1 [$high yMin]
    }
    incr seams
  }
}
if {$seams == 0} {
  utl::error FLW 942 "no bank-cache seam found to close"
}
utl::info FLW 943 "$seams bank-cache seams closed on $seam_layers"
