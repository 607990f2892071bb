# ============================================================================
# region_members.tcl
# Placement regions handed from global to detailed placement
# ============================================================================

# The regions bind global placement. The detailed placer fails on group
# cells in them (DPL-0017, seen with inclusive regions and with fences),
# so before legalization the regions are written to a file and taken out of
# the database. Legalization moves a cell by about a micron, and
# report_place.tcl measures how many members stay inside their boxes.
proc release_regions {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set names {}
    foreach inst [$group getInsts] {
      lappend names [$inst getName]
      $group removeInst $inst
    }
    puts $out [list [$group getName] $boxes $names]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  close $out
}

# Share of each region's members whose centre lies in one of its boxes
proc region_containment {file} {
  set block [ord::get_db_block]
  set result {}
  set in [open $file r]
  while {[gets $in line] >= 0} {
    lassign $line name boxes names
    set inside 0
    set total 0
    foreach inst_name $names {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      incr total
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach region_box $boxes {
        lassign $region_box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          incr inside
          break
        }
      }
    }
    lappend result $name $inside $total
  }
  close $in
  return $result
}
