# ============================================================================
# scan_swap.tcl
# Every tile register becomes a scan register
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

set swapped [scan::swap_registers scan_en]
puts "Scan: $swapped registers swapped to scan registers"
