# ============================================================================
# dfe_top_shift.sdc
# Scan shift constraints of dfe_top at 100 MHz, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core -period 10000 [get_ports clk]
create_clock -name axi  -period 10000 [get_ports s_axi_aclk]

# The tester drives both pins in phase, and integration still holds axi within
# 30 ps of clk. The window is kept, so hold is checked at both ends of it.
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

# Shift mode: every scan flop takes its scan input and every clock gate is
# open, as the tester holds scan_en high for the whole load and unload.
set_case_analysis 1 [get_ports scan_en]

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
# core: scan chains 0 to 70
# ----------------------------------------------------------------------------

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain <= 70} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_outside -max 4000 $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out

# ----------------------------------------------------------------------------
# core: functional ports
# ----------------------------------------------------------------------------

# The functional ports carry no data during shift. They keep 40% of the shift
# cycle, so that no path from or to them is left unconstrained.
set core_inputs  [get_ports {sample_data[*] rst_n}]
set core_outputs [get_ports {decision_data[*] decision_valid}]

set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------------
# axi: scan chain 71 and AXI4-Lite ports
# ----------------------------------------------------------------------------

set axi_inputs [get_ports {scan_in[71] s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {scan_out[71] s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

set_input_delay  {*}$axi_outside -max 4000 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs
set_output_delay {*}$axi_outside -max 4000 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs
