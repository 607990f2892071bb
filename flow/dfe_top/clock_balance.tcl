# ============================================================================
# clock_balance.tcl
# Register taps, tiles, clock gates and axi tree balanced
# ============================================================================

source $::env(TOP_FLOW)/clock_common.tcl

set block [ord::get_db_block]
set ::clock_delay_master BUFx4_ASAP7_75t_L
set ::clock_delay_count 0

proc clock_update {} {
  estimate_parasitics -placement
}

proc clock_late {iterm} {
  return [lindex [clock_sink_arrivals $iterm] 0]
}

proc clock_late_mean {iterms} {
  if {![llength $iterms]} {
    error "clock: mean arrival of no sinks"
  }
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_late $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# One delay stage ahead of some loads of one net. Its name is kept by
# group, so that the last one can be taken out again.
proc clock_delay_stage {loads {group ""}} {
  incr ::clock_delay_count
  lassign [clock_pin_xy [lindex $loads 0]] x y
  set name clock_delay_$::clock_delay_count
  clock_buffer $name $::clock_delay_master [[lindex $loads 0] getNet] $loads [expr {$x + 1.0}] $y
  if {$group ne ""} {
    dict lappend ::clock_group_stages $group $name
  }
}

# The last stage added ahead of a group's loads is taken out: its loads go
# back to its input net
proc clock_delay_remove {group} {
  set block [ord::get_db_block]
  set names [dict get $::clock_group_stages $group]
  set inst [$block findInst [lindex $names end]]
  dict set ::clock_group_stages $group [lrange $names 0 end-1]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set ::clock_group_stages [dict create]

# Delay stages ahead of each group's loads until the mean slow-corner
# arrival of its sinks reaches the target. The first stage reads low, as
# it also shields the long net ahead of a tap, so the count comes in two
# steps: two thirds of the estimate, then the rest at the delay that those
# stages showed. All arrivals are read before any stage goes in, since the
# timer has no parasitics for new nets until the next estimate.
proc clock_align {groups target} {
  clock_update
  set before [dict create]
  foreach group $groups {
    lassign $group name loads sinks
    if {![llength $loads] || ![llength $sinks]} {
      error "clock: group $name has [llength $loads] loads and [llength $sinks] sinks"
    }
    dict set before $name [clock_late_mean $sinks]
  }
  foreach group $groups {
    lassign $group name loads sinks
    if {[dict get $before $name] < $target - 8.0} {
      clock_delay_stage $loads $name
    }
  }
  set stage_delay [dict create]
  for {set step 1} {$step <= 2} {incr step} {
    clock_update
    set count [dict create]
    foreach group $groups {
      lassign $group name loads sinks
      set mean [clock_late_mean $sinks]
      if {$step == 1} {
        set delay [expr {$mean - [dict get $before $name]}]
        set share 0.67
      } else {
        set added [dict get $stage_delay $name count]
        set delay [expr {$added > 0 ? ($mean - [dict get $stage_delay $name mean]) / $added : 15.0}]
        set share 1.0
      }
      set delay [expr {$delay > 5.0 ? $delay : 15.0}]
      set stages [expr {int(floor($share * ($target - $mean) / $delay + ($step == 2 ? 0.5 : 0.0)))}]
      set stages [expr {max(0, min($stages, 40))}]
      dict set count $name $stages
      dict set stage_delay $name [dict create mean $mean count $stages]
    }
    foreach group $groups {
      lassign $group name loads sinks
      for {set i 0} {$i < [dict get $count $name]} {incr i} {
        clock_delay_stage $loads $name
      }
    }
  }

  # The two steps can leave a group a few stages off, most where the first
  # stage shielded a long net. Up to three passes take stages out where the
  # mean is above the target by more than half a stage, and add them where
  # it is below by as much, at the mean delay of the group's stages.
  for {set pass 1} {$pass <= 3} {incr pass} {
    clock_update
    set changed 0
    foreach group $groups {
      lassign $group name loads sinks
      set mean [clock_late_mean $sinks]
      set added [expr {[dict exists $::clock_group_stages $name] ? [llength [dict get $::clock_group_stages $name]] : 0}]
      set delay [expr {$added > 0 ? max(5.0, ($mean - [dict get $before $name]) / $added) : 15.0}]
      set stages [expr {int(round(($target - $mean) / $delay))}]
      if {$stages < 0} {
        set stages [expr {max($stages, -$added)}]
        for {set i 0} {$i < -$stages} {incr i} {
          clock_delay_remove $name
        }
      } else {
        for {set i 0} {$i < min($stages, 10)} {incr i} {
          clock_delay_stage $loads $name
        }
      }
      incr changed [expr {abs($stages)}]
    }
    if {!$changed} break
  }
  clock_update
  foreach group $groups {
    lassign $group name loads sinks
    set late {}
    foreach iterm $sinks {
      lappend late [clock_late $iterm]
    }
    set late [lsort -real $late]
    puts [format "clock: %-24s %7.1f -> %7.1f ps (%.1f to %.1f), target %7.1f" $name \
      [dict get $before $name] [clock_late_mean $sinks] [lindex $late 0] [lindex $late end] $target]
  }
}

# Sinks by trunk branch
clock_update
set groups [clock_sink_groups]
set branches [dict create]
foreach iterm [dict get $groups ungated] {
  dict lappend branches [lindex [clock_pin_origin $iterm] 2] $iterm
}

# ----------------------------------------------------------------------------
# Register taps and tiles
# ----------------------------------------------------------------------------

# The target is the latest of the tile pins (with the tile's own tree) and
# of each tap's ungated registers, so that every tile is brought up to the
# latest one and no group is left early. A tap gets its stages ahead of its
# buffer.
set tile_pins [dict get $groups tile]
set target 0.0
foreach iterm $tile_pins {
  set target [expr {max($target, [clock_late $iterm])}]
}
set align {}
dict for {branch pins} $branches {
  if {![string match core_tap_* $branch]} {
    error "clock: [llength $pins] ungated registers outside the register taps, under '$branch'"
  }
  set mean [clock_late_mean $pins]
  set target [expr {max($target, $mean)}]
  set tap [$block findInst $branch]
  lappend align [list $branch [list [$tap findITerm A]] $pins]
}
puts [format "clock: target %.1f ps at the slow corner" $target]
clock_align $align $target

# Each tile gets its stages ahead of its own buffer, near the pin
set align {}
foreach iterm $tile_pins {
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  lappend align [list [$buffer getName] [list [$buffer findITerm A]] [list $iterm]]
}
clock_align $align $target

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# A gated register sees the gate and its gated tree after the point where
# the gate is tapped. Each gate moves to the net of the register trunk,
# delay stages or register trees whose arrival, near the gate, best
# matches the target. The tile branches are left alone. The search gates
# drive up to 320 registers through a weak ICGx1, so a gate may move up to
# 160 um, its wire counted at 0.2 ps/um. The memories' own buffers are left
# out, since the memories are clocked early on purpose.
#
# A gate is not wired to the tree net itself: up to eight gates, each up to
# 160 um away, put so much wire on a tap's net that every register below it
# came 60 ps late (a whole tap in the tree of the first run with these
# moves). A feed buffer (BUFx12) beside the net's driver takes the gates
# instead, up to two each, and a net takes at most three feeds. Its delay
# is counted at feed_delay ps in the choice, and the later rounds read it
# back, since a feed slows as it takes a second gate.
set ::clock_feed_master BUFx12_ASAP7_75t_L
set ::clock_feeds [dict create]
set ::clock_feed_count 0
set feed_delay 15.0
proc clock_gate_feed {net} {
  set name [$net getName]
  if {[dict exists $::clock_feeds $name]} {
    foreach {feed loads} [dict get $::clock_feeds $name] {
      if {$loads < 2} {
        dict set ::clock_feeds $name $feed [expr {$loads + 1}]
        return [[ord::get_db_block] findNet $feed]
      }
    }
  }
  incr ::clock_feed_count
  lassign [clock_pin_xy [$net getFirstOutput]] x y
  set output [clock_buffer clock_gate_feed_$::clock_feed_count $::clock_feed_master $net {} [expr {$x + 1.0}] $y]
  dict set ::clock_feeds $name [$output getName] 1
  return $output
}
proc clock_feed_full {net} {
  set name [$net getName]
  if {![dict exists $::clock_feeds $name]} {
    return 0
  }
  set room 0
  foreach {feed loads} [dict get $::clock_feeds $name] {
    incr room [expr {2 - $loads}]
  }
  return [expr {[dict size [dict get $::clock_feeds $name]] >= 3 && $room == 0}]
}
proc clock_feed_release {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clock_gate_feed_* [[$driver getInst] getName]]} {
    return
  }
  set source [[[$driver getInst] findITerm A] getNet]
  dict set ::clock_feeds [$source getName] [$net getName] [expr {[dict get $::clock_feeds [$source getName] [$net getName]] - 1}]
}
proc clock_feed_source {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match clock_gate_feed_* [[$driver getInst] getName]]} {
    return [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set tree_nets {}
set pending [list [[[$block findInst core_trunk_register_spine] findITerm Y] getNet]]
foreach inst [$block getInsts] {
  if {[string match core_tap_* [$inst getName]]} {
    lappend pending [[$inst findITerm A] getNet]
  }
}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && ![string match core_memory_* [$inst getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
# Register clock pins under a clock gate, through its gated tree
proc clock_gated_registers {gate} {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

for {set round 1} {$round <= 3} {incr round} {
  clock_update
  set candidates {}
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    lappend candidates [list $net $driver [get_property [clock_sta_pin $driver] arrival_max_rise]]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set gated [clock_gated_registers $inst]
    if {![llength $gated]} continue
    set error [expr {[clock_late_mean $gated] - $target}]
    if {abs($error) < 10.0} continue
    set wanted [expr {[get_property [clock_sta_pin $clock_pin] arrival_max_rise] - $error}]
    set best ""
    set best_cost 1e30
    foreach candidate $candidates {
      lassign $candidate net driver arrival
      if {[clock_feed_full $net]} continue
      lassign [clock_pin_xy $driver] driver_x driver_y
      lassign [clock_pin_xy $clock_pin] pin_x pin_y
      set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
      if {$distance > 160.0} continue
      set cost [expr {abs($arrival + $feed_delay + 0.2 * $distance - $wanted) + 0.1 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    if {$best ne "" && $best ne [clock_feed_source [$clock_pin getNet]]} {
      clock_feed_release [$clock_pin getNet]
      set feed [clock_gate_feed $best]
      $clock_pin disconnect
      $clock_pin connect $feed
      incr moved
      puts [format "clock: round %d %s off by %+.1f ps, moved to %s" $round [$inst getName] $error [$best getName]]
    }
  }
  puts "clock: round $round moved $moved clock gates, $::clock_feed_count feed buffers in all"
}

# A feed that a later round emptied is removed
foreach inst [$block getInsts] {
  if {![string match clock_gate_feed_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    puts "clock: [$inst getName] has no gate left, removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# ----------------------------------------------------------------------------
# axi tree
# ----------------------------------------------------------------------------

# Core registers that exchange data with axi registers, from the timing
# paths between the two clocks
set crossing {}
set seen [dict create]
foreach {from to side} {axi core endpoint core axi startpoint} {
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                      -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path_end $side]
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    lappend crossing [$inst findITerm CLK]
  }
}
set axi_pins [dict get $groups axi]
puts "clock: [llength $crossing] core registers exchange data with [llength $axi_pins] axi registers"

# The axi pin arrives 0 to 30 ps after clk (source latency, which the late
# arrival includes), so the axi network is matched to the middle of that
# window
clock_update
set axi_target [expr {[clock_late_mean $crossing] + 15.0}]
set axi_loads {}
foreach iterm [[[$block findBTerm s_axi_aclk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axi_loads $iterm
  }
}
clock_align [list [list axi $axi_loads $axi_pins]] $axi_target
puts "clock: $::clock_delay_count delay stages added"
