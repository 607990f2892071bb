# ============================================================================
# macro_place.tcl
# Placement of the 16 tiles and both memories
# ============================================================================

source $::env(TOP_FLOW)/plan.tcl
set geometry [plan_geometry]
dict with geometry {}
set block [ord::get_db_block]

proc place_fixed {inst x y orientation} {
  $inst setPlacementStatus UNPLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Tiles by their generate index; the pin edge faces the spine
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dfe_tile"} {
    continue
  }
  if {![regexp {gen_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    error "macro_place: tile [$inst getName] has no generate index"
  }
  lassign [plan_tile_slot $index] column row
  set orientation [expr {$row >= 2 ? "R0" : "MX"}]
  place_fixed $inst [lindex $column_x $column] [lindex $row_y $row] $orientation
  incr tiles
}
if {$tiles != 16} {
  error "macro_place: found $tiles tiles, expected 16"
}

# Tile rows against the global router's gcells. The router sees a gcell that
# lies wholly inside a tile as closed, so with the pins of a row in such a
# gcell every net into them overflowed there (about 760 units after the
# tree, top-route-2). Each row is lowered in steps of the M6 pitch until the
# gcell that holds its pins reaches at least 30% past the tile's pin edge,
# with 0.05 um to spare. The gcells are 0.57 um from the die corner.
set gcell 0.57
set pin_master [[ord::get_db] findMaster dfe_tile]
set pin_box [lindex [[lindex [[$pin_master findMTerm {sample_in[0]}] getMPins] 0] getGeometry] 0]
set pin_half [expr {[ord::dbu_to_microns [expr {[$pin_box yMax] - [$pin_box yMin]}]] / 2.0}]

proc pin_gcell_slack {inst gcell pin_half} {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set edge [ord::dbu_to_microns [$box yMin]]
    set low [expr {0.3 * $gcell}]
    set high [expr {$gcell - $pin_half}]
  } else {
    set edge [ord::dbu_to_microns [$box yMax]]
    set low $pin_half
    set high [expr {0.7 * $gcell}]
  }
  set offset [expr {$edge - floor(($edge - $pin_half * ([$inst getOrient] eq "R0" ? -1 : 1)) / $gcell) * $gcell}]
  return [expr {min($offset - $low, $high - $offset)}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dfe_tile"} continue
  dict lappend rows [[$inst getBBox] yMin] $inst
}
dict for {y insts} $rows {
  set first [lindex $insts 0]
  set step 0
  while {[pin_gcell_slack $first $gcell $pin_half] < 0.05} {
    incr step
    if {$step > 12} {
      error "macro_place: no row position keeps the pins of [$first getName] out of a closed gcell"
    }
    set lowered [expr {[ord::dbu_to_microns $y] - 0.064 * $step}]
    foreach inst $insts {
      place_fixed $inst [ord::dbu_to_microns [[$inst getBBox] xMin]] $lowered [$inst getOrient]
    }
  }
  puts [format "macro_place: tile row at %.3f um lowered by %d M6 pitches, pin gcell slack %.3f um" \
    [ord::dbu_to_microns $y] $step [pin_gcell_slack $first $gcell $pin_half]]
}

# Memories stacked on the east edge, pins on their west edge facing the spine
foreach {master y} [list fakeram_256x128 $decision_ram_y fakeram_256x64 $error_ram_y] {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro_place: found [llength $found] instances of $master, expected 1"
  }
  place_fixed [lindex $found 0] $ram_x $y R0
}

# Channel widths as placed
proc bounds {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
               [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dfe_tile"} {
    lassign [bounds $inst] x0 y0 x1 y1
    dict set xs [format %.3f $x0] [format %.3f $x1]
    dict set ys [format %.3f $y0] [format %.3f $y1]
  }
}

set previous {}
foreach x0 [lsort -real [dict keys $xs]] {
  if {$previous ne ""} {
    set gap [expr {$x0 - $previous}]
    puts [format "macro_place: north-south channel %.3f um" $gap]
    if {$gap > 12.0 + 1e-6} {
      error "macro_place: channel of $gap um is wider than 12 um"
    }
  }
  set previous [dict get $xs $x0]
}
set previous {}
foreach y0 [lsort -real [dict keys $ys]] {
  if {$previous ne ""} {
    set gap [expr {$y0 - $previous}]
    set kind [expr {$gap > 20.0 ? "spine" : "east-west channel"}]
    puts [format "macro_place: %s %.3f um" $kind $gap]
    if {$kind ne "spine" && $gap > 12.0 + 1e-6} {
      error "macro_place: channel of $gap um is wider than 12 um"
    }
  }
  set previous [dict get $ys $y0]
}
