# ============================================================================
# scan_swap.tcl
# Every top register becomes a scan register
# ============================================================================

# SE goes on scan_en; SI is joined by scan_stitch.tcl once the registers are
# placed. The tiles and memories are macros with timing checks, which the
# shared twin lookup would take for registers, so it skips them here.
source $::env(TOP_FLOW)/../common/scan.tcl

rename scan::twin scan::register_twin
proc scan::twin {master} {
  if {[$master isBlock]} {
    return ""
  }
  return [scan::register_twin $master]
}

set swapped [scan::swap_registers scan_en]
puts "scan_swap: $swapped registers swapped to scan registers"
