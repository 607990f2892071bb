# ============================================================================
# dfe_top_func.sdc
# Functional-mode constraints of dfe_top, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core -period 1204.7 [get_ports clk]
create_clock -name axi  -period 2409.4 [get_ports s_axi_aclk]

# The axi pin comes from a divider outside the block and may lag clk by up to
# 30 ps. The window is modelled as source latency, so every crossing between
# core and axi is timed at both ends of it.
set_clock_latency -source -min 0  [get_clocks axi]
set_clock_latency -source -max 30 [get_clocks axi]

set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# The memories have one timing view for every corner, so their own delays
# carry 10% each way in its place.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in the functional mode. Holding scan_en low times the
# functional inputs of the scan flops and the clock gates as the design runs.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The cells' own slew limit (320 ps in the kit's Liberty) also binds the
# tile's input pins, whose Liberty view sets no limit: the tile was closed
# with each input driven by a BUFx2, and a slower edge at its pins is timed
# by the view's scalar setup as if it were not there (2.3 ns at a sample
# pin of the routed top in top-route-8). The memories' own limit (227 ps)
# is tighter and stands.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core]
set axi_outside  [at_mean_arrival axi]

# ----------------------------------------------------------------------------
# core: samples, reset, decisions
# ----------------------------------------------------------------------------

set_input_delay {*}$core_outside -max 540 [get_ports {sample_data[*]}]
set_input_delay {*}$core_outside -min 0   [get_ports {sample_data[*]}]

# rst_n comes from a register of the lane's reset control and feeds only the
# first reset stage in the south band, so it is given half the cycle.
set_input_delay {*}$core_outside -max 600 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0   [get_ports rst_n]

set_output_delay {*}$core_outside -max 480 [get_ports {decision_data[*] decision_valid}]
set_output_delay {*}$core_outside -min 0   [get_ports {decision_data[*] decision_valid}]

# ----------------------------------------------------------------------------
# core: scan chains 0 to 70
# ----------------------------------------------------------------------------

# The scan ports are static while scan_en is low, and are timed here only so
# that no path through them is left unconstrained.
#
# Chains 0 to 63 run from their ports through the top's wire to a tile's
# scan pins. The tile keeps half the core cycle for its part of the path,
# uncertainty included (602.35 ps, in the tile's functional constraints),
# so the outside delay and the top's wire share the other 602.35 ps: the
# outside gets 300 ps and the top's wire up to 302.35 ps, in both
# directions. The longest such wire runs about 300 um from the south edge
# to a north-row tile.
#
# Chains 64 to 70 stay inside the top and get 600 ps outside.
set tile_scan_in  {}
set tile_scan_out {}
for {set chain 0} {$chain <= 63} {incr chain} {
  lappend tile_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend tile_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_outside -max 300 $tile_scan_in
set_input_delay  {*}$core_outside -min 0   $tile_scan_in
set_output_delay {*}$core_outside -max 300 $tile_scan_out
set_output_delay {*}$core_outside -min 0   $tile_scan_out

set top_scan_in  {}
set top_scan_out {}
for {set chain 64} {$chain <= 70} {incr chain} {
  lappend top_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend top_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_outside -max 600 $top_scan_in
set_input_delay  {*}$core_outside -min 0   $top_scan_in
set_output_delay {*}$core_outside -max 600 $top_scan_out
set_output_delay {*}$core_outside -min 0   $top_scan_out

# ----------------------------------------------------------------------------
# axi: AXI4-Lite slave
# ----------------------------------------------------------------------------

set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

set_input_delay  {*}$axi_outside -max 1200 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs
set_output_delay {*}$axi_outside -max 1200 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs

# ----------------------------------------------------------------------------
# axi: scan chain 71
# ----------------------------------------------------------------------------

set_input_delay  {*}$axi_outside -max 600 [get_ports {scan_in[71]}]
set_input_delay  {*}$axi_outside -min 0   [get_ports {scan_in[71]}]
set_output_delay {*}$axi_outside -max 600 [get_ports {scan_out[71]}]
set_output_delay {*}$axi_outside -min 0   [get_ports {scan_out[71]}]
