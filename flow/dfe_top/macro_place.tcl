# ============================================================================
# macro_place.tcl
# Placement of the 16 tiles and both memories
# ============================================================================

source $::env(TOP_FLOW)/plan.tcl
set geometry [plan_geometry]
dict with geometry {}
set block [ord::get_db_block]

proc place_fixed {inst x y orientation} {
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
    puts [format "macro_place: north-south channel %.3f um" [expr {$x0 - $previous}]]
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
