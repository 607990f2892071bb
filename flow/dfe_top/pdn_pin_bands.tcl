# ============================================================================
# pdn_pin_bands.tcl
# M7 straps kept off the tiles' pin rows
# ============================================================================

# The top reaches each tile pin from M7 through a V6 cut. An M7 strap across
# a pin row covers about three pins, which the router can then reach only by
# M6 jogs between the stubs. Each strap is cut 1 um clear of every pin row,
# and a piece that no cut joins to another layer is removed.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set m7       [[ord::get_db_tech] findLayer M7]
set clear    [expr {round(1.0 * $dbu)}]

# Pin rows of the tiles, from their signal pins
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dfe_tile"} continue
  set lows {}
  set highs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend lows [$box yMin]
    lappend highs [$box yMax]
  }
  if {![llength $lows]} {
    error "pdn_pin_bands: [$inst getName] has no signal pin"
  }
  set low  [expr {[tcl::mathfunc::min {*}$lows] - $clear}]
  set high [expr {[tcl::mathfunc::max {*}$highs] + $clear}]
  set tile [$inst getBBox]
  lappend bands [list [$tile xMin] [$tile xMax] $low $high]
}
if {![llength $bands]} {
  error "pdn_pin_bands: no dfe_tile instance"
}

# Pieces of a strap outside one band
proc strap_pieces {y0 y1 low high} {
  set pieces {}
  if {$low > $y0} {
    lappend pieces [list $y0 [expr {min($y1, $low)}]]
  }
  if {$high < $y1} {
    lappend pieces [list [expr {max($y0, $high)}] $y1]
  }
  return $pieces
}

set cut 0
set dropped 0
set gone [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    set straps {}
    set vias {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7} {
          lappend vias $box
        }
      } elseif {[$box getTechLayer] eq $m7 && [$box getDY] > [$box getDX]} {
        lappend straps $box
      }
    }
    foreach box $straps {
      set x0 [$box xMin]
      set x1 [$box xMax]
      set pieces [list [list [$box yMin] [$box yMax]]]
      foreach band $bands {
        lassign $band bx0 bx1 low high
        if {$x1 <= $bx0 || $x0 >= $bx1} continue
        set next {}
        foreach piece $pieces {
          lassign $piece y0 y1
          if {$y1 <= $low || $y0 >= $high} {
            lappend next $piece
            continue
          }
          incr cut
          lappend next {*}[strap_pieces $y0 $y1 $low $high]
        }
        set pieces $next
      }

      # A piece that no cut joins to another layer would float
      set joined {}
      foreach piece $pieces {
        lassign $piece p0 p1
        set count 0
        foreach via $vias {
          if {[dict exists $gone $via]} continue
          set vx [expr {([$via xMin] + [$via xMax]) / 2}]
          set vy [expr {([$via yMin] + [$via yMax]) / 2}]
          if {$vx >= $x0 && $vx <= $x1 && $vy >= $p0 && $vy <= $p1} {
            incr count
          }
        }
        if {$count} {
          lappend joined $piece
        } else {
          incr dropped
        }
      }
      set pieces $joined
      if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box yMin] [$box yMax]]} continue

      # Cuts on the removed parts of the strap go with them
      foreach via $vias {
        if {[dict exists $gone $via]} continue
        set vx [expr {([$via xMin] + [$via xMax]) / 2}]
        set vy [expr {([$via yMin] + [$via yMax]) / 2}]
        if {$vx < $x0 || $vx > $x1 || $vy < [$box yMin] || $vy > [$box yMax]} continue
        set kept 0
        foreach piece $pieces {
          if {$vy >= [lindex $piece 0] && $vy <= [lindex $piece 1]} {
            set kept 1
          }
        }
        if {!$kept} {
          dict set gone $via 1
          odb::dbSBox_destroy $via
        }
      }
      set shape [$box getWireShapeType]
      foreach piece $pieces {
        odb::dbSBox_create $swire $m7 $x0 [lindex $piece 0] $x1 [lindex $piece 1] $shape
      }
      odb::dbSBox_destroy $box
    }
  }
}
puts "pdn_pin_bands: [llength $bands] pin rows, $cut strap crossings cut, $dropped pieces without a cut removed"
