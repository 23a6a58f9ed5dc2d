# ============================================================================
# global_route.tcl : the global route step's incremental routes
# ============================================================================

# The stock step's incremental routes take no arguments from the
# configuration and stop on the overflow (GRT-0116) that the first route was
# allowed to keep; given -allow_congestion they left no routes behind
# (EST-0005). With the repair at global route skipped and power recovery off,
# the one incremental pair left wraps no change, so it is not run.
if {[info commands ::grd_stock_global_route] eq ""} {
  rename ::global_route ::grd_stock_global_route
  proc ::global_route {args} {
    set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
    if {$incremental && $::env(SKIP_INCREMENTAL_REPAIR) && !$::env(RECOVER_POWER)} {
      puts "global_route $args: skipped, nothing changed since the route"
      return
    }
    uplevel 1 [list ::grd_stock_global_route {*}$args]
  }
}
