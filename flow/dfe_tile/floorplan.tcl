# ============================================================================
# floorplan.tcl
# Square tile outline from the scan cell area
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

# Cell area with every register counted as its scan twin
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan::twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Square core at the starting utilization, rounded up to whole sites and
# rows, unless the pins need a wider south edge. The core then keeps its
# area and gets lower.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area  [expr {$cell_area / ($::env(TILE_UTILIZATION) / 100.0)}]
set side       [expr {sqrt($core_area)}]

# The margin holds the pins on the south edge and the ends of the rails
set margin [expr {ceil($::env(TILE_CORE_MARGIN) / $row_height) * $row_height}]

set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
set edge_width [expr {($ports + 1) * $::env(TILE_PIN_PITCH)}]

set core_width  [expr {ceil(max($side, $edge_width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
if {max($die_width, $die_height) > 1.1 * min($die_width, $die_height)} {
  error "floorplan: a $die_width x $die_height um outline is not square within 10%"
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]

puts [format "Tile outline: scan cell area %.1f um2 at %s%% gives a core side of %.2f um" \
  $cell_area $::env(TILE_UTILIZATION) $side]
puts [format "Tile outline: %d pins need a south edge of %.2f um" $ports $edge_width]
puts [format "Tile outline: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
