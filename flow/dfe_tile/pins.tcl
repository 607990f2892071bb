# ============================================================================
# pins.tcl
# Tile pins on the south edge in lane order
# ============================================================================

# The south edge faces the spine: the top places the upper tiles R0 and the
# lower ones MX. Lanes run from west to east, so every pin gets the lane slot
# of the logic behind it, and pins are ordered by slot, then by group, then
# by bit.
set pin_groups {sample_in coef_ tap_decision cand_decision resolved_decision
                error_sign lms_partial clk rst_n scan_en scan_in scan_out}

# Ports by group, with their widths
set block [ord::get_db_block]
set ports {}
set width [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index]} {
    error "pins: cannot read port name $name"
  }
  if {$index eq ""} {
    set index 0
  }
  set rank -1
  foreach group $pin_groups {
    if {$base eq $group || ([string match *_ $group] && [string match $group* $base])} {
      set rank [lsearch $pin_groups $group]
      break
    }
  }
  if {$rank < 0} {
    error "pins: port $name belongs to no pin group"
  }
  lappend ports [list $name $base $index $rank]
  dict incr width $base
}

# Tile shape from the port widths
set lanes        [dict get $width error_sign]
set ffe_taps     [expr {[dict get $width coef_ffe] / 8}]
set elements     [expr {$lanes + $ffe_taps - 1}]
set sample_bits  [expr {[dict get $width sample_in] / $elements}]
set lane_bits    [expr {[dict get $width cand_decision] / $lanes}]
set coef_bases {}
foreach port $ports {
  if {[lindex $port 3] == [lsearch $pin_groups coef_]} {
    lappend coef_bases [lindex $port 1]
  }
}
set coef_bases [lsort -unique $coef_bases]

# Bit position within all coefficient ports, for an even spread
set coef_offset [dict create]
set coef_total 0
foreach base $coef_bases {
  dict set coef_offset $base $coef_total
  incr coef_total [dict get $width $base]
}

# Lane slot of each pin
set ordered {}
foreach port $ports {
  lassign $port name base index rank
  switch -glob -- $base {
    sample_in {
      # Mean of the lanes whose FFE reads this sample
      set element [expr {$index / $sample_bits}]
      set first [expr {max(0, $element - $ffe_taps + 1)}]
      set last  [expr {min($lanes - 1, $element)}]
      set slot  [expr {($first + $last) / 2.0}]
    }
    coef_* {
      set bit  [expr {[dict get $coef_offset $base] + $index}]
      set slot [expr {$lanes * $bit / $coef_total}]
    }
    tap_decision {
      set slot [expr {($index % (2 * $lanes)) / 2}]
    }
    cand_decision {
      set slot [expr {$index / $lane_bits}]
    }
    resolved_decision {
      # Element 0 is the lane before lane 0
      set slot [expr {max(0, $index / 2 - 1)}]
    }
    error_sign -
    scan_in -
    scan_out {
      set slot $index
    }
    lms_partial {
      set slot [expr {$lanes * $index / [dict get $width lms_partial]}]
    }
    default {
      # Clock, reset and scan enable at the middle of the edge
      set slot [expr {($lanes - 1) / 2}]
    }
  }
  lappend ordered [list $slot $rank $base $index $name]
}

# Lane slot first, then group, port and bit; lsort is stable
set ordered [lsort -integer -index 3 $ordered]
set ordered [lsort -dictionary -index 2 $ordered]
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -real -index 0 $ordered]

# Pins are M5 stubs at the die edge, on the tile's M5 tracks, reached by
# the top on M5 from outside the tile. With M6 stubs reached through V6 from
# M7, every pin's M7 line end kept the neighbouring M7 tracks out (end-of-line
# keepout 0.03225 um against 0.032 um spacing), so with a pin every third M7
# track no net of the top could cross a pin row on M7 (top-route-4 and
# top-route-6). Each stub is 0.2 um long, inside the core margin, and one pin
# every TILE_PIN_PITCH (0.192 um, four M5 tracks) keeps clear of M5's
# end-of-line rules.
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set tech  [[ord::get_db] getTech]
set m5_tracks  [lsort -integer [[$block findTrackGrid [$tech findLayer M5]] getGridX]]
set pin_width  [expr {round(0.024 * $dbu)}]
set pin_length [expr {round(0.2 * $dbu)}]
set pin_y      [expr {[$die yMin] + $pin_length / 2}]

# Slots keep 0.06 um from the die's sides. A pin on the corner track left
# the tile's router no path to it (DRT-0255 on sample_in[0]).
set side_clearance [expr {round(0.06 * $dbu)}]
set candidates {}
foreach x $m5_tracks {
  if {$x - $side_clearance >= [$die xMin] && $x + $side_clearance <= [$die xMax]} {
    lappend candidates $x
  }
}
set step [expr {round($::env(TILE_PIN_PITCH) * $dbu / ([lindex $m5_tracks 1] - [lindex $m5_tracks 0]))}]
set slots {}
for {set index 0} {$index < [llength $candidates]} {incr index $step} {
  lappend slots [lindex $candidates $index]
}

set count [llength $ordered]
if {$count > [llength $slots]} {
  error "pins: $count pins do not fit the [llength $slots] slots of the south edge"
}

# Spread evenly over the slots
set position 0
foreach pin $ordered {
  set x [lindex $slots [expr {int(($position + 0.5) * [llength $slots] / $count)}]]
  place_pin -pin_name [lindex $pin 4] -layer M5 \
    -location [list [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -pin_size [list [expr {double($pin_width) / $dbu}] [expr {double($pin_length) / $dbu}]]
  incr position
}
puts "Pins: $count pins on the south edge over [llength $slots] slots, $lanes lanes"
