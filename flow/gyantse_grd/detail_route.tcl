# ============================================================================
# detail_route.tcl : detailed routing layers for the top
# ============================================================================

# The global route keeps M8 in range with no capacity (fastroute.tcl), and
# the detailed router takes its top layer from that range: the first pass
# put 176 nets on M8. Detailed routing stops at the top routing layer.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The incremental routes after the repair at global route may still take M8,
# which stays in the global router's range (fastroute.tcl), and the detailed
# router then stops on the guide (DRT-0155). In the fourth pass one net
# (paddr[10]) had a via stack to M8 in the gcell of its pin. Guides above the
# top routing layer are dropped, and a guide on the top layer that reached up
# by via reaches down instead; each one is printed.
proc grd_guides_below_top {} {
  set tech  [[ord::get_db] getTech]
  set top   [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  set level [$top getRoutingLevel]
  set below ""
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == $level - 1} {
      set below $layer
    }
  }
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set via   [$guide getViaLayer]
      set box   [$guide getBox]
      if {[$layer getRoutingLevel] > $level} {
        puts "GRD: guide of [$net getName] on [$layer getName] at [$box xMin] [$box yMin] [$box xMax] [$box yMax] dropped"
        odb::dbGuide_destroy $guide
        incr dropped
      } elseif {$via ne "NULL" && [$via getRoutingLevel] > $level} {
        puts "GRD: guide of [$net getName] on [$layer getName] now reaches [$below getName]"
        odb::dbGuide_create $net $layer $below $box [$guide isCongested]
        odb::dbGuide_destroy $guide
        incr dropped
      }
    }
  }
  return $dropped
}
puts "GRD: [grd_guides_below_top] guides above $::env(MAX_ROUTING_LAYER) changed"
