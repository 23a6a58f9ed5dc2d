# ============================================================================
# grt_incremental.tcl : the global route step's incremental routes, for the
#                       top and the narrowed lane
# ============================================================================

# The stock step's incremental routes take no arguments from the
# configuration and stop on the overflow (GRT-0232) that the first route was
# allowed to keep. The repair at global route then needs -allow_congestion on
# the route that ends each incremental pair; without the repair the pair
# wraps no change and is not run.
if {[info commands ::grd_stock_global_route] eq ""} {
  rename ::global_route ::grd_stock_global_route
  proc ::global_route {args} {
    set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
    if {$incremental && $::env(SKIP_INCREMENTAL_REPAIR) && !$::env(RECOVER_POWER)} {
      puts "global_route $args: skipped, nothing changed since the route"
      return
    }
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::grd_stock_global_route {*}$args]
  }
}
