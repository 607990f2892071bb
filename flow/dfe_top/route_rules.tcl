# ============================================================================
# route_rules.tcl
# Clock rules and layers before the top's global route
# ============================================================================

# The tree's trunk rule doubles the spacing of 280 clock nets. Where global
# routing ends with overflow, the router drops the rule from one congested
# net at a time and routes the whole die again, about 30 minutes a net on
# this floorplan, so the rule is taken off every net before routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "route: non-default rule taken off $cleared nets"

source $::env(TOP_FLOW)/grt_layers.tcl
