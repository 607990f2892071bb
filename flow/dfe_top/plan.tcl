# ============================================================================
# plan.tcl
# Floorplan figures of dfe_top and the geometry they give
# ============================================================================

# Plan figures in um. The core margin keeps the outer rails and their vias
# inside the die. The spine is 64 um, 20 um over the first plan, since it
# holds the LMS engine, the delay search and the sample port registers as
# well as the loop logic: at 44 um the rotators and LMS sums overflowed its
# horizontal tracks, and at 54 um the route overflowed by 39,790 units. The
# samples used to reach the outer tile rows along the row channels, which
# then overflowed at their west end, so every long east-west net now runs in
# the spine and all plain channels get the 12 um limit for the vertical hops.
set ::plan_figures [dict create \
  core_margin    1.08 \
  west_band      8.0  \
  east_band      22.0 \
  south_band     10.0 \
  spine          64.0 \
  column_channel 12.0 \
  row_channel    12.0 \
]

proc plan_figure {name} {
  return [dict get $::plan_figures $name]
}

proc plan_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "plan: master $name is not loaded"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc plan_snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Tile j holds lanes 4j to 4j+3 in column j/4. Tiles 4c and 4c+1 sit above
# the spine and 4c+2 and 4c+3 below it, so neighbouring windows share a
# channel. Rows count from the south, 0 to 3.
proc plan_tile_slot {index} {
  set column [expr {$index / 4}]
  set row    [lindex {3 2 1 0} [expr {$index % 4}]]
  return [list $column $row]
}

# Geometry in um from the loaded masters and the plan figures
proc plan_geometry {} {
  lassign [plan_master_size dfe_tile] tile_width tile_height
  lassign [plan_master_size fakeram_256x128] decision_ram_width decision_ram_height
  lassign [plan_master_size fakeram_256x64] error_ram_width error_ram_height

  set site_width 0.054
  set row_height 0.270

  set margin  [plan_figure core_margin]
  set west    [plan_figure west_band]
  set east    [plan_figure east_band]
  set south   [plan_figure south_band]
  set spine   [plan_figure spine]
  set column  [plan_figure column_channel]
  set channel [plan_figure row_channel]

  # Core outline; every coordinate below is on the die, the core starting
  # at the margin
  set core_width  [plan_snap_up [expr {$west + 4 * $tile_width + 3 * $column + $east}] $site_width]
  set core_height [plan_snap_up [expr {$south + 4 * $tile_height + 2 * $channel + $spine}] $row_height]
  set left   $margin
  set bottom $margin
  set right  [expr {$margin + $core_width}]
  set top    [expr {$margin + $core_height}]

  # Tile rows and the spine between rows 1 and 2
  set row_y [list [expr {$bottom + $south}] [expr {$bottom + $south + $tile_height + $channel}]]
  set spine_low  [expr {[lindex $row_y 1] + $tile_height}]
  set spine_high [expr {$spine_low + $spine}]
  lappend row_y $spine_high [expr {$spine_high + $tile_height + $channel}]

  # Tile pins lie on M5 tracks, so every column starts on the 0.048 um M5
  # grid, and the column pitch is rounded down to it to keep the channels
  # within their width
  set m5_pitch 0.048
  set column_pitch [expr {floor(($tile_width + $column) / $m5_pitch + 1e-9) * $m5_pitch}]
  set column_x {}
  for {set c 0} {$c < 4} {incr c} {
    lappend column_x [expr {[plan_snap_up [expr {$left + $west}] $m5_pitch] + $c * $column_pitch}]
  }
  set array_west [lindex $column_x 0]
  set array_east [expr {[lindex $column_x 3] + $tile_width}]

  # SRAM stack on the east edge, centred on the spine, pins facing west
  set spine_middle [expr {($spine_low + $spine_high) / 2.0}]
  set ram_x [expr {$right - max($decision_ram_width, $error_ram_width)}]
  set ram_low [expr {$spine_middle - ($decision_ram_height + $error_ram_height) / 2.0}]
  set ram_high [expr {$ram_low + $decision_ram_height + $error_ram_height}]

  return [dict create \
    width [expr {$right + $margin}] height [expr {$top + $margin}] \
    core [list $left $bottom $right $top] \
    tile_width $tile_width tile_height $tile_height \
    column_x $column_x row_y $row_y \
    array_west $array_west array_east $array_east \
    spine_low $spine_low spine_high $spine_high spine_middle $spine_middle \
    array_middle [expr {($array_west + $array_east) / 2.0}] \
    center_channel [expr {[lindex $column_x 1] + $tile_width + $column / 2.0}] \
    ram_x $ram_x ram_low $ram_low ram_high $ram_high \
    error_ram_y $ram_low decision_ram_y [expr {$ram_low + $error_ram_height}] \
    west_band [list $left [expr {$bottom + $south}] [expr {$left + $west}] $top] \
    south_band [list $left $bottom $right [expr {$bottom + $south}]] \
    east_band_high [list [expr {$right - $east}] $ram_high $right $top] \
  ]
}
