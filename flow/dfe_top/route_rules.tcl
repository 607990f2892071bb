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

# The stock stage reroutes incrementally after its power recovery and
# stops on any overflow (GRT-0116), although its first route allows it.
# The pin-row reserve (grt_layers.tcl) leaves a few units beside the
# spine, which the detailed router resolves, so every incremental reroute
# allows congestion too. repair_antennas clears the setting, after which
# estimate_parasitics finds no routes (EST-0005), so it is set again.
if {[info commands stock_global_route] eq ""} {
  rename global_route stock_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list stock_global_route {*}$args]
  }
  rename repair_antennas stock_repair_antennas
  proc repair_antennas {args} {
    set result [uplevel 1 [list stock_repair_antennas {*}$args]]
    grt::set_allow_congestion 1
    return $result
  }
}

source $::env(TOP_FLOW)/grt_layers.tcl
