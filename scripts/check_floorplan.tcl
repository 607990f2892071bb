# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a placed tile
# ============================================================================

set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Value of a make variable as the configuration assigns it
proc config_value {text name} {
  set value ""
  foreach line [split $text \n] {
    if {[regexp "^\\s*(?:export\\s+)?${name}\\s*\[:?\]?=\\s*(.*?)\\s*$" $line -> found]} {
      set value $found
    }
  }
  return $value
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_scan {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

# Scan inputs and ports that a net reaches directly or through buffers
proc reached {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [is_scan [$inst getMaster]]} {
      lappend found [list register $inst]
    } elseif {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Port that drives a net directly or through buffers
proc source_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![is_buffer $inst]} {
        return ""
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [source_port [$input getNet]]
        }
      }
    }
  }
  return ""
}

proc check {} {
  set odb_file    [setting CHECK_ODB ""]
  set config_file [setting CHECK_CONFIG ""]
  set chains      [setting CHECK_CHAINS 4]
  set pin_layer   [setting CHECK_PIN_LAYER M5]
  set supply_layer [setting CHECK_SUPPLY_LAYER M6]
  set top_layer   [setting CHECK_TOP_LAYER M6]
  foreach file [list $odb_file $config_file] {
    if {$file eq "" || ![file readable $file]} {
      error "cannot read '$file': set CHECK_ODB and CHECK_CONFIG"
    }
  }

  # ==========================================================================
  # Flow settings
  # ==========================================================================

  set channel [open $config_file]
  set config [read $channel]
  close $channel

  set max_layer [config_value $config MAX_ROUTING_LAYER]
  result [expr {$max_layer eq $top_layer}] routing_layers \
    "MAX_ROUTING_LAYER is '$max_layer', $top_layer wanted"

  set target [config_value $config TILE_UTILIZATION]
  if {![string is double -strict $target]} {
    error "no TILE_UTILIZATION in $config_file"
  }

  # ==========================================================================
  # Outline and utilization
  # ==========================================================================

  read_db $odb_file
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in $odb_file"
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width  [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  set ratio [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
  result [expr {$ratio <= 1.10}] outline \
    [format "die %.3f x %.3f um, sides within %.1f%%, 10%% allowed" $die_width $die_height [expr {100 * ($ratio - 1)}]]

  # Cells over the core, without taps and fill. Timing-driven placement
  # removes the synthesis buffers, and repair and port buffers add cells, so
  # 3 points under the starting utilization and 10 over it are allowed.
  set cell_area 0.0
  set registers {}
  set plain {}
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isFiller]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[is_scan $master]} {
      lappend registers $inst
    } elseif {[$master isSequential]} {
      lappend plain $inst
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  result [expr {$utilization >= $target - 3 && $utilization <= $target + 10}] utilization \
    [format "%.1f%% of the core, %.0f%% to %.0f%% allowed" $utilization [expr {$target - 3}] [expr {$target + 10}]]
  result [expr {$unplaced == 0}] placed "$unplaced cells not placed"

  # ==========================================================================
  # Keep-outs
  # ==========================================================================

  # The tile holds no macro, so it has no halo, blockage or macro to orient
  set macros 0
  set halos 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
    if {[$inst getHalo] ne "NULL"} {
      incr halos
    }
  }
  set blockages [llength [$block getBlockages]]
  set obstructions [llength [$block getObstructions]]
  result [expr {$macros + $halos + $blockages + $obstructions == 0}] keep_outs \
    "$macros macros, $halos halos, $blockages placement blockages, $obstructions obstructions"

  # ==========================================================================
  # Pins
  # ==========================================================================

  set signal_pins 0
  set wrong {}
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach box $boxes {
        lappend supply_layers [[$box getTechLayer] getName]
      }
      continue
    }
    incr signal_pins
    if {![llength $boxes]} {
      lappend wrong "[$bterm getName] (no pin)"
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$layer ne $pin_layer || [$box yMin] != [$die yMin] || [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]} {
        lappend wrong "[$bterm getName] ($layer at [expr {double([$box xMin]) / $dbu}], [expr {double([$box yMin]) / $dbu}])"
      }
    }
  }
  result [expr {$signal_pins > 0 && ![llength $wrong]}] pin_sides \
    "$signal_pins signal pins, [llength $wrong] off the south edge or $pin_layer: [lrange $wrong 0 4]"
  set supply_layers [lsort -unique $supply_layers]
  result [expr {$supply_layers eq $supply_layer}] supply_pins "supply pins on [join $supply_layers {, }]"

  # ==========================================================================
  # Scan chains
  # ==========================================================================

  result [expr {![llength $plain]}] scan_registers \
    "[llength $registers] scan registers, [llength $plain] registers without scan"

  set enable_faults 0
  foreach inst $registers {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
      incr enable_faults
    }
  }
  result [expr {$enable_faults == 0}] scan_enable "$enable_faults scan registers not driven from scan_en"

  set visited [dict create]
  set lengths {}
  set faults {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port "scan_out\[$chain\]"
    if {$in_port eq "NULL" || [$block findBTerm $out_port] eq "NULL"} {
      lappend faults "chain $chain has no ports"
      continue
    }
    set net [$in_port getNet]
    set length 0
    while 1 {
      set next [reached $net]
      set next_registers [lsearch -all -inline -index 0 $next register]
      set next_ports [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $next port] scan_out*]
      if {[llength $next_registers] == 1 && ![llength $next_ports]} {
        set inst [lindex $next_registers 0 1]
        if {[dict exists $visited $inst]} {
          lappend faults "[$inst getName] on chains [dict get $visited $inst] and $chain"
          break
        }
        dict set visited $inst $chain
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          lappend faults "chain $chain ends at [$inst getName] with QN open"
          break
        }
      } elseif {![llength $next_registers] && $next_ports eq [list [list port $out_port]]} {
        break
      } elseif {[llength $next_registers] + [llength $next_ports] == 0} {
        lappend faults "chain $chain breaks after $length registers"
        break
      } else {
        lappend faults "chain $chain forks after $length registers"
        break
      }
    }
    lappend lengths $length
  }
  set missing [expr {[llength $registers] - [dict size $visited]}]
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
  result [expr {[llength $lengths] == $chains && ![llength $faults] && $missing == 0 && $spread <= 1}] scan_chains \
    "lengths [join $lengths {, }], $missing scan registers on no chain, [lrange $faults 0 2]"
}

if {[catch check message]} {
  puts "FAIL check_floorplan: $message"
  incr failed
}
puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
