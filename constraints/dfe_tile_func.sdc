# ============================================================================
# dfe_tile_func.sdc
# Tile constraints, functional mode
# ============================================================================

# Times in ps and loads in fF, as in the ASAP7 libraries. The shift mode file
# sets tile_shift_mode and reads this file.
if {![info exists tile_shift_mode]} {
  set tile_shift_mode 0
}

# ============================================================================
# Clock core
# ============================================================================

if {$tile_shift_mode} {
  set core_period 10000.0
} else {
  set core_period 1204.7
}

create_clock -name core -period $core_period [get_ports clk]
set_clock_uncertainty -setup 36 [get_clocks core]
set_clock_uncertainty -hold 8 [get_clocks core]

# On-chip variation, as at sign-off
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Port environment
# ============================================================================

# Top-level repeaters drive every tile input, the clock included, and the top
# places a repeater near each tile output.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Delays count from the mean clock arrival at the tile's registers. Every data
# port is registered next to its pin, so the tile keeps a fixed share of the
# cycle for the port buffer, the wire to the register and its setup or
# clock-to-output (tile_share, uncertainty included), and the top gets the
# rest. The top's needs below are at SS with 5% derate: clock-to-output 55,
# 2:1 select 25 and setup 30 ps, 250 um of repeated wire 150 ps, and 100 ps of
# skew between the top's registers and the tile's.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core]

set tile_share 180.0
set top_share  [expr {$core_period - $tile_share}]

# Samples: sample_q in the west band, one cycle earlier. Top part 55 + up to
# 330 um of wire 200 + skew 100 = 355 ps, against 1024.7 given.
set_input_delay {*}$outside -max $top_share [get_ports sample_in*]
set_input_delay {*}$outside -min 0 [get_ports sample_in*]

# Coefficients: the top's broadcast register, one cycle earlier, fanned out to
# 16 tiles. Top part 55 + buffer tree and 330 um of wire 250 + skew 100 =
# 405 ps, against 1024.7 given.
set_input_delay {*}$outside -max $top_share [get_ports coef_*]
set_input_delay {*}$outside -min 0 [get_ports coef_*]

# Rotated decisions, loop cycle 2: decision_q, eight levels of 2:1 select in
# the rotator and up to 250 um of wire. Top part 55 + 200 + 150 + skew 100 =
# 505 ps, against 1024.7 given.
set_input_delay {*}$outside -max $top_share [get_ports tap_decision*]
set_input_delay {*}$outside -min 0 [get_ports tap_decision*]

# Candidates, loop cycle 1: wire to the spine, six composition levels of the
# prefix resolution, the lane-63 carry and setup at decision_q. Top part up to
# 250 um of wire 150 + 6 x 40 + carry 60 + setup 30 + skew 100 = 580 ps,
# against 1024.7 given.
set_output_delay {*}$outside -max $top_share [get_ports cand_decision*]
set_output_delay {*}$outside -min 0 [get_ports cand_decision*]

# Resolved decisions: decision_q in the spine and up to 250 um of wire. Top
# part 55 + 150 + skew 100 = 305 ps, against 1024.7 given.
set_input_delay {*}$outside -max $top_share [get_ports resolved_decision*]
set_input_delay {*}$outside -min 0 [get_ports resolved_decision*]

# Error signs and partial sums: the LMS accumulators sum 16 tiles. Top part up
# to 330 um of wire 200 + four adder levels 240 + accumulate 100 + setup 30 +
# skew 100 = 670 ps, against 1024.7 given.
set_output_delay {*}$outside -max $top_share [get_ports {error_sign* lms_partial*}]
set_output_delay {*}$outside -min 0 [get_ports {error_sign* lms_partial*}]

# Reset: reset_top_n, fanned out to 16 tiles like the coefficients, and
# registered at the pin as reset_tile_n.
set_input_delay {*}$outside -max $top_share [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains and scan enable carry no data in this mode, and the shift mode
# times them at 100 MHz. They keep half the cycle each way here, so that the
# flow still builds the scan enable tree and repairs hold on the shift paths.
set_input_delay {*}$outside -max [expr {0.5 * $core_period}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max [expr {0.5 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
