# ============================================================================
# scan_stitch.tcl
# Four tile chains stitched by global placement
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

# Chain c runs from scan_in[c] to scan_out[c], in strip c from the west
proc tile_chain_ports {name} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend ports [list $index [$bterm getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

set lengths [scan::stitch [tile_chain_ports scan_in] [tile_chain_ports scan_out] BUFx2_ASAP7_75t_L]
puts "Scan: chains of [join $lengths {, }] registers"
