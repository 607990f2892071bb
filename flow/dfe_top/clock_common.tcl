# ============================================================================
# clock_common.tcl
# Clock buffers, sink groups and arrival reports
# ============================================================================

# Clock buffer at a point in um between a net and some of its loads. It
# keeps the netlist source type: the builder refuses a net that a buffer of
# its own type already drives.
proc clock_buffer {name master net loads x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "clock: cannot create $name"
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  # A net that shares its driver's name makes the SPEF's node names read as
  # that instance's pins, and OpenSTA drops them (STA-1652)
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $output
}

proc clock_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Clock-tree path of the tile's clock pin in its Liberty view, in ps, by
# timing type (min_clock_tree_path, max_clock_tree_path), rise edge
proc clock_tile_insertion {corner type} {
  set variable [string toupper $corner]_LIB_FILES
  set files [lsearch -all -inline $::env($variable) */dfe_tile_*.lib]
  if {[llength $files] != 1} {
    error "clock: no single tile view in $variable"
  }
  set stream [open [lindex $files 0]]
  set text [read $stream]
  close $stream
  set pattern "pin\\(\"?clk\"?\\).*?timing_type\\s*:\\s*$type;.*?cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
  if {![regexp $pattern $text -> value]} {
    error "clock: no $type on the tile clock pin in [lindex $files 0]"
  }
  return $value
}

# Root port, clock gate and first trunk branch above a clock pin, found by
# walking up its drivers: a tile or register tap buffer names the branch
proc clock_pin_origin {iterm} {
  set gated 0
  set branch ""
  set net [$iterm getNet]
  for {set depth 0} {$depth < 128} {incr depth} {
    if {$net eq "NULL"} break
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list [[lindex $ports 0] getName] $gated $branch]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {$branch eq "" && [regexp {^core_(tap|tile)_} [$inst getName]]} {
      set branch [$inst getName]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list "" $gated $branch]
}

# Clock pins of every sequential sink, by group
proc clock_sink_groups {} {
  set groups [dict create tile {} ungated {} gated {} memory {} axi {}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "BLOCK"} {
      if {[string match fakeram_* $name]} {
        dict lappend groups memory [$inst findITerm clk]
      } else {
        dict lappend groups tile [$inst findITerm clk]
      }
      continue
    }
    if {![string match SDF* $name] && ![string match DFF* $name]} continue
    set iterm [$inst findITerm CLK]
    lassign [clock_pin_origin $iterm] port gated branch
    if {$port eq "s_axi_aclk"} {
      dict lappend groups axi $iterm
    } elseif {$gated} {
      dict lappend groups gated $iterm
    } else {
      dict lappend groups ungated $iterm
    }
  }
  return $groups
}

proc clock_sta_pin {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[llength $pin] != 1} {
    error "clock: no single timing pin for [$iterm getName]"
  }
  return $pin
}

# Slow-corner late and fast-corner early arrival of one sink in ps, with
# the tile's own tree added at a tile pin. With both corners loaded the pin
# properties give the latest and the earliest arrival over the corners.
proc clock_sink_arrivals {iterm} {
  set pin [clock_sta_pin $iterm]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set master [[$iterm getInst] getMaster]
  if {[$master getType] eq "BLOCK" && ![string match fakeram_* [$master getName]]} {
    set late  [expr {$late  + $::clock_tile_late}]
    set early [expr {$early + $::clock_tile_early}]
  }
  return [list $late $early]
}

proc clock_report_groups {title} {
  if {![info exists ::clock_tile_late]} {
    set ::clock_tile_late  [clock_tile_insertion slow max_clock_tree_path]
    set ::clock_tile_early [clock_tile_insertion fast min_clock_tree_path]
  }
  set groups [clock_sink_groups]
  puts "clock: $title"
  puts [format "clock: %-8s %5s  %8s %8s %8s  %8s %8s %8s" group sinks ss_min ss_mean ss_max ff_min ff_mean ff_max]
  set all_late {}
  set all_early {}
  dict for {group pins} $groups {
    set late {}
    set early {}
    foreach iterm $pins {
      lassign [clock_sink_arrivals $iterm] a b
      lappend late $a
      lappend early $b
    }
    if {![llength $late]} {
      puts [format "clock: %-8s %5d" $group 0]
      continue
    }
    if {$group ne "axi"} {
      lappend all_late {*}$late
      lappend all_early {*}$early
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    puts [format "clock: %-8s %5d  %8.1f %8.1f %8.1f  %8.1f %8.1f %8.1f" $group [llength $late] \
      [lindex $late 0] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [lindex $late end] \
      [lindex $early 0] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [lindex $early end]]
  }
  set all_late [lsort -real $all_late]
  set all_early [lsort -real $all_early]
  puts [format "clock: core spread ss %.1f..%.1f (%.1f), ff %.1f..%.1f (%.1f)" \
    [lindex $all_late 0] [lindex $all_late end] [expr {[lindex $all_late end] - [lindex $all_late 0]}] \
    [lindex $all_early 0] [lindex $all_early end] [expr {[lindex $all_early end] - [lindex $all_early 0]}]]
}
