# ============================================================================
# detail_route.tcl : detailed routing layers for the top
# ============================================================================

# The global route keeps M8 in range with no capacity (fastroute.tcl), and
# the detailed router takes its top layer from that range: the first pass
# put 176 nets on M8. Detailed routing stops at the top routing layer.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
