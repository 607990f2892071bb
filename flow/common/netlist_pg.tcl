# ============================================================================
# netlist_pg.tcl
# Final netlist with supply pins
# ============================================================================

read_db $::env(NETLIST_ODB)
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
