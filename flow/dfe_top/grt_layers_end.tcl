# ============================================================================
# grt_layers_end.tcl
# Removal of the M8 ceiling after global routing
# ============================================================================

odb::dbObstruction_destroy $::grt_signal_ceiling
unset ::grt_signal_ceiling

# set_routing_layers is kept in the database, and the detailed router takes
# its top layer from there. With M8 left in, the first detailed route of the
# top laid 698 um of signal wire on M8 (top-route-2).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
