# ============================================================================
# report_place.tcl
# Timing, loop cycles and cell counts of the placed dfe_top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set dir $::env(TOP_REPORT_DIR)
file mkdir $dir
set summary [open $dir/place_summary.txt w]

proc say {channel text} {
  puts $channel $text
  puts $text
}

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

set counts [dict create all 0 buffers 0 inverters 0 flops 0 taps 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } else {
    dict incr counts all
    if {[string match BUF* $name] || [string match HB* $name]} {
      dict incr counts buffers
    } elseif {[string match INV* $name]} {
      dict incr counts inverters
    } elseif {[string match SDF* $name] || [string match DFF* $name]} {
      dict incr counts flops
    }
  }
}
dict with counts {
  say $summary [format "cells %d, without buffers %d (buffers %d, inverters %d, flops %d; taps %d, macros %d)" \
    $all [expr {$all - $buffers}] $buffers $inverters $flops $taps $macros]
}

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
  set hold  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
  set tns   [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]}]
  say $summary [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner $setup $tns $hold]
}

# ----------------------------------------------------------------------------
# Loop cycles at the slow corner
# ----------------------------------------------------------------------------

# Manhattan distance from each driver pin to the pin it drives, summed along
# the path; placement has no wires yet.
proc path_wire {path_end} {
  set length 0.0
  set previous {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {[lindex $iterm 0] ne "NULL" && $iterm ne ""} {
      lassign [[lindex $iterm 0] getAvgXY] found x y
    } else {
      set found 0
    }
    if {!$found} {
      continue
    }
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {$previous ne "" && [get_property $pin direction] eq "input"} {
      lassign $previous px py
      set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return $length
}

proc loop_cycle {channel label from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -scenes slow -group_path_count 1]
  if {![llength $ends]} {
    error "report_place: no path for $label"
  }
  set path_end [lindex $ends 0]
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  say $channel [format "%-44s slack %8.1f ps  wire %6.1f um  %s -> %s" $label $slack [path_wire $path_end] $start $end]
}

proc tile_pins {port} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == dfe_tile" *]] {
    if {[regexp "/${port}\\\[" [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "report_place: no tile pin $port"
  }
  return $pins
}

set tile_cand  [tile_pins cand_decision]
set tile_tap   [tile_pins tap_decision]
set decision   [get_cells -hierarchical u_decision_spine/decision_q*]
loop_cycle $summary "loop 1: cand_q (tile) -> decision_q" $tile_cand $decision
loop_cycle $summary "loop 2: decision_q -> tap_decision_q (tile)" $decision $tile_tap
say $summary "loop 3: tap_decision_q -> cand_q lies inside the tile and is timed in the tile's own run"

# ----------------------------------------------------------------------------
# Region members inside their boxes after legalization
# ----------------------------------------------------------------------------

source $::env(TOP_FLOW)/region_members.tcl
foreach {name inside total} [region_containment $::env(RESULTS_DIR)/top_regions.txt] {
  say $summary [format "region %-16s %6d of %6d members inside (%.1f%%)" $name $inside $total [expr {100.0 * $inside / max($total, 1)}]]
}

# ----------------------------------------------------------------------------
# Supply connectivity of every placed cell and macro
# ----------------------------------------------------------------------------

set grid_failed {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend grid_failed $net
    say $summary "power grid $net: FAIL ($message)"
  } else {
    say $summary "power grid $net: connected"
  }
}

close $summary

# Worst paths for reading
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $dir/place_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $dir/place_hold_paths.txt
report_checks -from $tile_cand -to $decision -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $dir/place_loop1.txt
report_checks -from $decision -to $tile_tap -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $dir/place_loop2.txt

if {[llength $grid_failed]} {
  error "report_place: supply nets $grid_failed are not connected"
}
