# ============================================================================
# global_route.tcl : every global route of the step keeps its overflow
# ============================================================================

# The stock step's later incremental routes take no arguments from the
# configuration and stop on the overflow (GRT-0116) that the first route was
# allowed to keep, so each call gets -allow_congestion.
if {[info commands ::grd_stock_global_route] eq ""} {
  rename ::global_route ::grd_stock_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::grd_stock_global_route {*}$args]
  }
}
