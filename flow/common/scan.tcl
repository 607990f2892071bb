# ============================================================================
# scan.tcl
# Scan register swap and chain stitching by placement
# ============================================================================

namespace eval scan {}

# ============================================================================
# Register swap
# ============================================================================

# Scan twin of a register master, or "" for a cell that is no register.
# ASAP7's scan registers (SDFH) have only QN, like the DFFHQN that synthesis
# maps to, so every stage of a chain inverts. Clock gates and latches are
# left as they are.
proc scan::twin {master} {
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  if {[string match DFF* $name]} {
    error "scan: register master $name has no scan twin"
  }
  return ""
}

proc scan::is_scan {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

# Replaces every register by its scan twin in place, with SE on the net of
# enable_port. SI stays open until the chains are stitched.
proc scan::swap_registers {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set twin [scan::twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }

    set name   [$inst getName]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    $scan_inst setOrient $orient
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

# ============================================================================
# Chain order
# ============================================================================

proc scan::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through horizontal bands of a group of registers, upward or
# downward. The band height sqrt(3 w h / n) balances the zigzag inside a band
# against the sweeps across the group.
proc scan::serpentine {registers upward} {
  if {![llength $registers]} {
    return {}
  }
  set points {}
  foreach inst $registers {
    lassign [scan::center $inst] x y
    lappend points [list $inst $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set y_low  [tcl::mathfunc::min {*}$ys]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
  set band   [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $points]))}]

  set bands {}
  foreach point $points {
    dict lappend bands [expr {int(([lindex $point 2] - $y_low) / $band)}] $point
  }
  set order [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set order [lreverse $order]
  }

  set result {}
  set eastward 1
  foreach key $order {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach point $row {
      lappend result [lindex $point 0]
    }
    set eastward [expr {!$eastward}]
  }
  return $result
}

# Splits the registers into vertical strips, one a chain, west to east, with
# counts that differ by one at most. Each chain runs up the west half of its
# strip and down the east half, so it starts and ends at the south edge.
proc scan::chain_order {registers chains} {
  set sorted {}
  foreach inst $registers {
    lappend sorted [list $inst [lindex [scan::center $inst] 0]]
  }
  set sorted [lmap entry [lsort -real -index 1 $sorted] {lindex $entry 0}]

  set count [llength $sorted]
  set result {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set strip [lrange $sorted $start [expr {$start + $size - 1}]]
    set half [expr {($size + 1) / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    lappend result [concat [scan::serpentine $west 1] [scan::serpentine $east 0]]
    incr start $size
  }
  return $result
}

# ============================================================================
# Port buffers
# ============================================================================

proc scan::is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# New buffer at the port, inside the core; detailed placement legalizes it
proc scan::new_buffer {name master bterm} {
  set block [ord::get_db_block]
  set box  [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrigin $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Net behind the input buffer of a chain input, adding the buffer if the
# port has none
proc scan::input_net {port buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [scan::is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  if {[llength $loads]} {
    error "scan: chain input $port already drives logic"
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [scan::new_buffer ${name}_buffer $buffer_master $bterm]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# Connects a chain output port to net through an output buffer. A buffer that
# synthesis or ORFS put on the port (its tie-low value) is reused.
proc scan::connect_output {port net buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }

  if {$driver ne "" && [scan::is_buffer $driver] && [llength [$port_net getITerms]] == 1} {
    set input [$driver findITerm A]
    set old [$input getNet]
    $input disconnect
    scan::remove_dangling $old
    $input connect $net
    return
  }

  set name [string map {[ _ ] {}} $port]
  set buffer [scan::new_buffer ${name}_buffer $buffer_master $bterm]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  $bterm disconnect
  scan::remove_dangling $port_net
  $bterm connect $buffered
  [$buffer findITerm Y] connect $buffered
  [$buffer findITerm A] connect $net
}

# Removes a net left with a driver and no load, with its tie cell
proc scan::remove_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set iterms [$net getITerms]
  foreach iterm $iterms {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# ============================================================================
# Stitching
# ============================================================================

# Stitches the scan registers (all of the block's when none are given) into
# one chain for each pair of in_ports and out_ports, by placement. Returns
# the chain lengths.
proc scan::stitch {in_ports out_ports buffer_name {registers {}}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  if {$buffer_master eq "NULL"} {
    error "scan: no master $buffer_name"
  }
  if {[llength $in_ports] != [llength $out_ports]} {
    error "scan: [llength $in_ports] chain inputs against [llength $out_ports] outputs"
  }

  if {![llength $registers]} {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[scan::is_scan $master]} {
        lappend registers $inst
      } elseif {[string match DFF* [$master getName]]} {
        error "scan: register [$inst getName] ([$master getName]) is no scan register"
      }
    }
  }

  set lengths {}
  foreach order [scan::chain_order $registers [llength $in_ports]] in_port $in_ports out_port $out_ports {
    set previous [scan::input_net $in_port $buffer_master]
    foreach inst $order {
      set shift_in [$inst findITerm SI]
      if {[$shift_in getNet] ne "NULL"} {
        error "scan: [$inst getName] is stitched already"
      }
      $shift_in connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }
    scan::connect_output $out_port $previous $buffer_master
    lappend lengths [llength $order]
  }
  return $lengths
}
