# ============================================================================
# dfe_tile_shift.sdc
# Tile constraints, scan shift mode
# ============================================================================

# Shift runs the core clock at 100 MHz with the same port split
set tile_shift_mode 1

# Scan enable is held high for the whole shift. This mode times only the
# chains, and the functional mode times the capture paths.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] dfe_tile_func.sdc]
