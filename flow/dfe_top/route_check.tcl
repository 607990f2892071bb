# ============================================================================
# route_check.tcl
# Routing layers and guides before detailed routing
# ============================================================================

# Signals stay on MAX_ROUTING_LAYER and below, since M8 and M9 carry power.
# The stage stops on a database whose routing range reaches higher, or on
# any signal guide above that layer.
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set ceiling [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

set stored [$block getMaxRoutingLayer]
if {$stored > $ceiling} {
  utl::error FLW 901 "route check: database routing layers end at level $stored, above $::env(MAX_ROUTING_LAYER)"
}

set high_guides 0
set high_nets 0
set guided_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  incr guided_nets
  set above 0
  foreach guide $guides {
    if {[[$guide getLayer] getRoutingLevel] > $ceiling} {
      incr above
    }
  }
  if {$above > 0} {
    incr high_guides $above
    incr high_nets
    if {$high_nets <= 10} {
      puts "route check: [$net getName] has $above guides above $::env(MAX_ROUTING_LAYER)"
    }
  }
}

if {$guided_nets == 0} {
  utl::error FLW 902 "route check: no net has a route guide"
}
if {$high_guides > 0} {
  utl::error FLW 903 "route check: $high_guides guides of $high_nets signal nets lie above $::env(MAX_ROUTING_LAYER)"
}
puts "route check: $guided_nets guided nets, none above $::env(MAX_ROUTING_LAYER), routing levels up to $stored"
