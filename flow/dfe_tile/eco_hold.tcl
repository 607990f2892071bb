# ============================================================================
# eco_hold.tcl
# Hold margin at the input registers of the routed tile
# ============================================================================

# The input registers' window is the port budget's 180 ps less both
# uncertainties, so timing repair stops short of its hold margin where a
# hold buffer would cost setup. Each LVT buffer between such an input and
# its register is swapped to RVT, which keeps the footprint and the wires
# and adds a few ps at FF, wherever setup at SS keeps its margin.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# The committed SDC as sign-off reads it, with port delays from the mean
# arrival of this layout, and the parasitics again after its loads
set ::clock_tree_built 1
source $::env(TILE_FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

set hold_margin  $::env(TILE_ECO_HOLD_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)

proc worst_slack {side corner args} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_window {title} {
  puts [format "%s: hold at fast %.2f ps, setup at slow %.2f ps" $title \
    [worst_slack min fast] [worst_slack max slow]]
}

report_window "Before the swap"

# Buffers between each endpoint and the port that drives it
proc port_buffers {pin} {
  set buffers {}
  while 1 {
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return $buffers
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^BUFx\d+f?_ASAP7_75t_[LRS]+$} [[$inst getMaster] getName]]} {
      return {}
    }
    lappend buffers $inst
    set pin [$inst findITerm A]
  }
}

# Endpoints are collected first, since a swap frees the timer's paths
set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes fast \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
  set end [get_property $path endpoint]
  if {![$end is_top_level_port]} {
    set inst [sta::sta_to_db_inst [$end instance]]
    lappend endpoints [$inst findITerm [lindex [split [get_full_name $end] /] end]]
  }
}
puts "[llength $endpoints] register endpoints below $hold_margin ps of hold at fast"

set swaps {}
foreach iterm $endpoints {
  foreach inst [port_buffers $iterm] {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} continue
    set name [$inst getName]
    replace_cell $name $slower
    if {[worst_slack max slow -through [get_pins $name/Y]] < $setup_margin} {
      replace_cell $name $master
    } else {
      lappend swaps $name $slower
    }
  }
}
puts "Swapped [expr {[llength $swaps] / 2}] input buffers from LVT to RVT"
report_window "After the swap"
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -format end

# Swaps on a fresh copy of the routed database, because extraction has
# dropped the router's patches and vias from this one
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [[$routed getChip] getBlock]
foreach {name master} $swaps {
  [$block findInst $name] swapMaster [$routed findMaster $master]
}
odb::write_db $routed $::env(RESULTS_DIR)/5_4_eco.odb
