# =============================================================================
# narrowed_macros.tcl : lane macro arrangement of the narrowed revision
# =============================================================================

source $::env(LIBRARY_DIR)/macros.tcl

# The base (macros.tcl) puts the caches upright along the north edge in two
# facing pairs and the banks in four facing pairs right under them, with the
# strip of rows under the banks. In the narrowed lane that strip came down
# from 13.8 to 8.1 um of rows, and global routing overflowed where the cache
# and bank columns meet (x 70 to 100 um, y 40 to 48 um): the last bank
# column lies wholly under cache 3 and the cache column between caches 2 and
# 3 is closed below by banks 5 and 6, so their logic reaches the rest of the
# lane only through a 3.3 um opening and the 0.144 um slot that the row grid
# leaves between the two rows (14 detailed-routing violations at the corner
# of bank 6 and cache 3; abutting the rows, or parting them by 0.48 um, left
# 186 and 160 overflowing edges at global route). Here the banks stand on
# the south edge and the strip runs between the banks and the caches, so
# every bank column and every cache column opens into it, and it meets the
# arithmetic core at its east end.
set cache_column   20.0
set bank_column    10.0

set caches [macro_instances fakeram_256x128]
set banks  [macro_instances fakeregfile_128x64]
expect_macro_count $caches fakeram_256x128    4
expect_macro_count $banks  fakeregfile_128x64 8

# One row up from the core's edge, since the pins' track alignment may move
# a macro down by up to a track; the halo's row cut takes that row.
lassign [row_grid] core_x core_y site_width row_height
set cache_y   [flush_below 84.0]
set bank_y    [to_microns $row_height]
set cache_end [place_facing_pairs $caches 0.0 $cache_y $cache_column]
set bank_end  [place_facing_pairs $banks  0.0 $bank_y  $bank_column]
set strip [expr {$cache_y - $bank_y - 33.6}]
utl::info FLW 945 [format "banks on the south edge, strip of %.2f um under the caches; macros end at x %.3f (caches) and %.3f (banks)" \
  $strip $cache_end $bank_end]
